# Routed repairs of tss, then fill and the hand-off netlist
source flow/load.tcl
set ::clock_tree_built 1
load_stage_modes $::env(RESULTS_DIR)/8_detail_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# extraction
# The router's own extraction counts the surroundings several layers deep and
# read about 2% more delay on data paths than sign-off's extraction with the
# same rules, so the flow's setup slack ran 14 ps under sign-off's. One layer
# of context brings it within 5 ps, still on the safe side, and hold within a
# fraction of a picosecond (runs/correlation.rst).
set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -context_depth 1]

# routed timing
# The last setup and hold misses are mended on the extracted routes, each round
# routed again in place and undone if it loses.
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set hold_options [hold_repair_options]
if {[llength $hold_options]} {
  repair_routed_timing -hold_margin $::env(HOLD_MARGIN) -extract_args $extraction -hold_args $hold_options
} else {
  repair_routed_timing -hold_margin $::env(HOLD_MARGIN) -extract_args $extraction
}
buffer_bare_ports check

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "open wiring faults: [check_wiring]"
detailed_route -check_only -output_drc $::env(RESULTS_DIR)/9_final_drc.rpt

save_stage 9_final
write_verilog $::env(RESULTS_DIR)/9_final.v

# extracted timing, every mode and corner
source tools/timing_report.tcl
extract_parasitics -for_timing {*}$extraction
report_design_area
foreach scene {func_slow func_fast shift_slow shift_fast capture_slow capture_fast} {
  puts "scene $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
