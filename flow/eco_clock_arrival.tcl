# Clock arrival of each spare flop against the mean of the clk registers, at
# every corner of the functional mode
source flow/load.tcl
set ::clock_tree_built 1
read_corner_libraries
read_def $::env(ECO_TIMING_DEF)
read_mode_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -context_depth 1

set file [open $::env(ECO_CLOCK_ARRIVAL) w]
dict for {corner pins} [::clock_arrival::sinks clk] {
  if {![string match func_* $corner]} {
    continue
  }
  set mean [::clock_arrival::mean $pins]
  puts $file [format "mean %s %.1f ps over %d registers" $corner $mean [dict size $pins]]
  dict for {pin time} $pins {
    set name [get_full_name $pin]
    if {[string match spare_*_flop/CLK $name]} {
      puts $file [format "%s %s %.1f" [lindex [split $name /] 0] $corner [expr {$time - $mean}]]
    }
  }
}
close $file
puts "eco clock arrival: written to $::env(ECO_CLOCK_ARRIVAL)"
