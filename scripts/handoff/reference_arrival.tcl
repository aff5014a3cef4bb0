# Clock arrivals at sign-off's reference registers, with and without the clock port drivers
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
source tools/timing_report.tcl
read_spef $::env(HANDOFF_SPEF)

set references {}
set handle [open $::env(HANDOFF_REFERENCES)]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] clock pin
  lappend references $clock $pin
}
close $handle
if {[llength $references] == 0} {
  error "no reference registers in $::env(HANDOFF_REFERENCES)"
}

proc arrivals {drive out} {
  foreach {clock name} $::references {
    set pins [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    if {[llength $pins] != 1} {
      error "reference pin $name not found"
    }
    puts $out [join [list $clock $name $drive [get_property $pins arrival_max_rise] [get_property $pins arrival_min_rise]] \t]
  }
}

# ideal clock ports first, as in the model's context, then sign-off's drivers
set out [open $::env(HANDOFF_ARRIVALS) w]
source $::env(HANDOFF_CONTEXT_SDC)
set_propagated_clock [all_clocks]
arrivals ideal $out
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
arrivals driven $out
close $out
