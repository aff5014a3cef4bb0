# A write-data register of a bitmap SRAM moved onto the SRAM's own clock net
# expect: ^FAIL  u_residency\.u_bitmap1\.u_macro leads u_residency\.u_bitmap1\.wdata_q\[7\]
# expect: ^FAIL  every SPEF net holds all its pins
# expect: ^PASS  u_residency\.u_bitmap0\.u_macro leads
set block [ord::get_db_block]
set sram [$block findInst u_residency.u_bitmap1.u_macro]
set register [$block findInst {u_residency.u_bitmap1.wdata_q\[7\]$_DFF_P_}]
set clock [$register findITerm CLK]
$clock disconnect
$clock connect [[$sram findITerm clk] getNet]
