# Final views of a metal-only ECO: the routed DEF as it is, checked
source flow/load.tcl
read_libraries
read_def $::env(ECO_ROUTED_DEF)

check_placement
set faults [check_wiring]
puts "open wiring faults: $faults"
if {$faults != 0} {
  error "eco: the routed layout has $faults wiring faults"
}
detailed_route -check_only -output_drc $::env(RESULTS_DIR)/9_final_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
if {[file size $::env(RESULTS_DIR)/9_final_drc.rpt] != 0} {
  error "eco: violations in the final layout, see $::env(RESULTS_DIR)/9_final_drc.rpt"
}

save_stage 9_final
write_verilog $::env(RESULTS_DIR)/9_final.v
