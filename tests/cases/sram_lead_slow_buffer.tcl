# The clock buffer of a fill-stage SRAM swapped for a delay cell, as a hold repair might do
# expect: ^FAIL  u_fill_packer\.u_stage0\.u_macro leads
# expect: ^PASS  u_fill_packer\.u_stage1\.u_macro leads
set block [ord::get_db_block]
set sram [$block findInst u_fill_packer.u_stage0.u_macro]
foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
    $buffer setDoNotTouch 0
    $buffer swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  }
}
