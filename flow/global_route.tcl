# Global routing of tss, with timing repair on the routes
source flow/load.tcl
set ::clock_tree_built 1
load_stage_modes $::env(RESULTS_DIR)/6_clock_tree.odb

# Signals take M2 to M7 and the clock trunk M5 to M7. M8 and M9 carry the
# supply mesh alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(RESULTS_DIR)/7_congestion.rpt

# repair on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
buffer_bare_ports
detailed_placement
global_route -end_incremental
check_placement
global_connect

# antennas
# The kit's technology LEF has no antenna rules, so this finds nothing today; it
# stays so that a rule added to the LEF is checked.
check_antennas

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

save_stage 7_global_route
