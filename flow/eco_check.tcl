# Wiring and rule check of an ECO's routed DEF in a session of its own
source flow/load.tcl
read_libraries
read_def $::env(ECO_ROUTED_DEF)

set faults [check_wiring]
if {$faults != 0} {
  error "$faults open wiring faults in $::env(ECO_ROUTED_DEF)"
}

set drc_report [file rootname $::env(ECO_ROUTED_DEF)]_drc.rpt
detailed_route -check_only -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
if {[file size $drc_report] != 0} {
  error "violations in $::env(ECO_ROUTED_DEF), see $drc_report"
}
puts "no open wiring and no violations in $::env(ECO_ROUTED_DEF)"
