# Port slacks of the tss timing model in a top of its own, under the mode's constraints
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_LIBERTY)
read_verilog $::env(HANDOFF_WRAPPER)
link_design tss_context

# Port delays count from the clocks' source edge here, and the clock ports
# have no driver. check_views.py adds the flat block's clock arrivals.
source $::env(HANDOFF_CONTEXT_SDC)
set_propagated_clock [all_clocks]

# Several paths to each endpoint, so that those from the clock and those from
# an input port are both seen.
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 16 -format summary \
    -digits 4 > $::env(HANDOFF_PORTS).$side
}
