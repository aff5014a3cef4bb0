# Each input's worst path in the flat block, and its path to the endpoint that sign-off's table names
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
source tools/timing_report.tcl
read_spef $::env(HANDOFF_SPEF)
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

proc escaped {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

# Sign-off's table keeps one path for each endpoint, the worst. A path from an
# input that another start beats at its endpoint is not in the table, so the
# input's worst path may end elsewhere than the table says.
set handle [open $::env(HANDOFF_SIGNOFF_TABLE)]
set named {}
foreach line [split [read $handle] \n] {
  lassign [split $line \t] kind side role is_port slack end start
  if {$kind eq "slack" && $is_port eq "0" && $start ne "" && [string first / $start] < 0} {
    lappend named $side $start $end
  }
}
close $handle
if {[llength $named] == 0} {
  error "no paths from an input in $::env(HANDOFF_SIGNOFF_TABLE)"
}

# Slacks here count from the clock port, as in the arrivals' session. The
# check uses only their differences for one input.
set out [open $::env(HANDOFF_INPUT_PATHS) w]
set worst {}
foreach {side start end} $named {
  set port [get_ports [escaped $start]]
  set path [find_timing_paths -from $port -to [get_pins [escaped $end]] -path_delay $side -group_path_count 1]
  if {[llength $path] != 1} {
    error "no $side path from $start to $end"
  }
  puts $out [join [list path $side $start $end [get_property $path slack]] \t]
  dict set worst $side $start $port
}

# One path to each endpoint, and the outputs' ahead of the first register,
# at most.
set count [expr {[llength [all_outputs]] + 1}]
dict for {side ports} $worst {
  dict for {start port} $ports {
    foreach path [find_timing_paths -from $port -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} continue
      puts $out [join [list worst $side $start [get_full_name $pin] [get_property $path slack]] \t]
      break
    }
  }
}
close $out
