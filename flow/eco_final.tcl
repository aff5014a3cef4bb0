# ECO fill and the final views
source flow/load.tcl
read_libraries
read_def $::env(RESULTS_DIR)/3_route.def

# The DEF start carries no connection rules, so the new cells' supplies are
# joined by the rules of the power grid step.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set faults [check_wiring]
puts "open wiring faults: $faults"
if {$faults != 0} {
  error "eco: the routed layout has $faults wiring faults"
}
detailed_route -check_only -output_drc $::env(RESULTS_DIR)/9_final_drc.rpt

save_stage 9_final
write_verilog $::env(RESULTS_DIR)/9_final.v
