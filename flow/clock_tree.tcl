# Clock tree of tss, then timing repair in every mode
source flow/load.tcl
load_stage_modes $::env(RESULTS_DIR)/5_scan_stitch.odb
check_constraints

set block [ord::get_db_block]

# register tree
# The trunk is routed and estimated on M5 to M7, whose resistance is a third of
# the lower layers'. Leaf wires are estimated on M5 too, in place of the
# platform's much higher default.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)
estimate_parasitics -placement

# tree walking
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

# SRAM clocks ahead of their wrapper registers
# The tree builder balances each macro's clock pin with the registers. The
# macro then gets a clock buffer of its own, whose input is moved one level
# nearer the root at a time, on ungated nets, until the macro leads the
# registers that drive its inputs by MACRO_CLOCK_LEAD at the fast corner and
# their hold passes, so that the macros' input hold is met by skew and not by
# hold buffers. It goes no further, since the registers that take the macro's
# read data lose that lead from their own hold margin. The buffer stands at the
# tapped net's driver and drives the long wire to the macro, so the tree's
# branches keep their load and their balance. The lead is the mean clock
# arrival of the input registers less the macro's own.
proc hold_slack {pins scene {side -to}} {
  with_output_to_variable text {report_checks -path_delay min -scenes $scene $side $pins -format end -group_path_count 1 -digits 3}
  set worst 1e9
  foreach {match slack} [regexp -all -inline {([-0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

set block [ord::get_db_block]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set drivers {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    # through the inverters behind the scan flops' QN
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "" && [$driver findITerm CLK] eq "NULL" && [$driver findITerm A] ne "NULL"
           && [llength [$driver getITerms]] <= 4} {
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [$driver findITerm CLK] ne "NULL" && $driver ni $drivers} {
      lappend drivers $driver
    }
  }
  if {[llength $drivers] == 0} {
    error "no registers found at the inputs of [$macro getName]"
  }
  set input_pins [get_pins -filter "direction == input" [$macro getName]/*]

  set macro_pin [$macro findITerm clk]
  set candidates {}
  set net [$macro_pin getNet]
  while {$net ne "NULL"} {
    lappend candidates $net
    set driver [driver_of $net]
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }

  set index [llength [get_cells -quiet macro_clock_buffer_*]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] macro_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block macro_clock_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $macro_pin disconnect
  $macro_pin connect $buffer_net
  set buffer_input [$buffer findITerm A]

  foreach net $candidates {
    $buffer_input disconnect
    $buffer_input connect $net
    set driver [driver_of $net]
    if {$driver ne ""} {
      $buffer setLocation {*}[$driver getLocation]
    } else {
      $buffer setLocation {*}[[$macro_pin getBBox] ll]
    }
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set slack [hold_slack $input_pins func_fast]
    set register_mean 0.0
    foreach register $drivers {
      set register_mean [expr {$register_mean + [tcl::mathop::+ {*}[arrival [get_pins [$register getName]/CLK] func_fast]] / 2.0}]
    }
    set register_mean [expr {$register_mean / [llength $drivers]}]
    set macro_mean [expr {[tcl::mathop::+ {*}[arrival [get_pins [$macro getName]/clk] func_fast]] / 2.0}]
    set lead [expr {$register_mean - $macro_mean}]
    if {$slack >= $::env(HOLD_MARGIN) && $lead >= $::env(MACRO_CLOCK_LEAD)} break
  }
  set_dont_touch [get_cells macro_clock_buffer_$index]
  puts [format "macro clock: %s on %s, %.1f ps ahead of its %d input registers, hold slack %.1f ps at its inputs and %.1f ps behind its outputs at the fast corner" \
    [$macro getName] [$net getName] $lead [llength $drivers] $slack [hold_slack [get_pins -filter "direction == output" [$macro getName]/*] func_fast -through]]
}

# constraints behind the tree
# Port delays now count from the registers' mean clock arrival, which the
# constraints read once the tree is built.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_clock_skew

# repair at both corners in every mode
# The kit's delay cells are barred with the other small cells, but they mend
# the scan paths' hold with a third of the buffers.
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_design_area
foreach scene {func_slow func_fast shift_slow shift_fast capture_slow capture_fast} {
  puts "scene $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 1
  report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

save_stage 6_clock_tree
