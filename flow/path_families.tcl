# Setup endpoints of the functional mode at the slow corner under a slack cut,
# from a routed database and its extracted parasitics
source flow/load.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
read_sdc constraints/tss_func.sdc

set cut $::env(PATHS_CUT)
set out [open $::env(PATHS_OUT) w]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $cut]
foreach path $paths {
  set end [get_full_name [$path pin]]
  set start [get_full_name [$path startpoint]]
  puts $out [format "%.1f %s %s" [expr {[$path slack] * 1e12}] $start $end]
}
close $out
puts "path families: [llength $paths] endpoints under $cut ps"
