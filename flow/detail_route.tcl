# Detailed routing of tss
source flow/load.tcl
set ::clock_tree_built 1
load_stage_modes $::env(RESULTS_DIR)/7_global_route.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(RESULTS_DIR)/8_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts "open wiring faults: [check_wiring]"

save_stage 8_detail_route
