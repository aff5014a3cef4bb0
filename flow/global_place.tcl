# Global placement of tss, timing driven, then legalized
source flow/load.tcl
load_stage $::env(RESULTS_DIR)/3_scan_swap.odb
check_constraints

global_placement -timing_driven -density $::env(PLACE_DENSITY)
detailed_placement
check_placement

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1

save_stage 4_global_place
write_verilog $::env(RESULTS_DIR)/4_global_place.v
