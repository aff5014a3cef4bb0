# ECO timing before fill: setup at the slow corner and hold at the fast one,
# every mode, on the extracted routes of the ECO or of its start
source flow/load.tcl
set ::clock_tree_built 1
read_corner_libraries
read_def $::env(ECO_TIMING_DEF)
read_mode_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

source tools/timing_report.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -context_depth 1
foreach scene {func_slow func_fast shift_slow shift_fast capture_slow capture_fast} {
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  puts [format "eco timing: %-13s setup %7.1f ps, hold %6.1f ps" $scene $setup $hold]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the changed registers' paths
foreach name $::env(ECO_REGISTERS) {
  foreach cell [get_cells -quiet $name*] {
    report_checks -through [get_pins -of_objects $cell] -path_delay min_max -digits 1 -fields {slew capacitance}
  }
}
