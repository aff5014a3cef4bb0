# Netlist of a layout in functional mode, for the logic comparison: no scan_out ports
source flow/load.tcl
read_libraries
read_def $::env(FUNCTIONAL_DEF)
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(FUNCTIONAL_NETLIST)
