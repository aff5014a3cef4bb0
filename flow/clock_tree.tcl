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

# Takes out the clock buffers that are left without a load, from a net up.
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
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
# branches keep their load and their balance. The leaf buffer that drove the
# macro alone is taken out. The lead is taken from the earliest input register,
# as the routed check takes it, and the stage aims MACRO_CLOCK_LEAD_MARGIN above
# the floor, since repair and routing took up to 11 ps off a lead.
proc hold_slack {pins scene {side -to}} {
  with_output_to_variable text {report_checks -path_delay min -scenes $scene $side $pins -format end -group_path_count 1 -digits 3}
  set worst 1e9
  foreach {match slack} [regexp -all -inline {([-0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

proc macro_lead {macro registers} {
  set earliest 1e9
  foreach register $registers {
    set earliest [expr {min($earliest, [tcl::mathop::+ {*}[arrival [get_pins [$register getName]/CLK] func_fast]] / 2.0)}]
  }
  set macro_mean [expr {[tcl::mathop::+ {*}[arrival [get_pins [$macro getName]/clk] func_fast]] / 2.0}]
  return [expr {$earliest - $macro_mean}]
}

set lead_target [expr {$::env(MACRO_CLOCK_LEAD) + $::env(MACRO_CLOCK_LEAD_MARGIN)}]
set macro_registers {}
set macro_stages {}

set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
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
    set lead [macro_lead $macro $drivers]
    if {$slack >= $::env(HOLD_MARGIN) && $lead >= $lead_target} break
  }

  # delay stages in front of the buffer
  # A step up the tree can add 60 to 90 ps of lead at the fast corner and
  # twice that at the slow one, where the macro's clock-to-output (a typical
  # view, the same at both corners) no longer covers it and the registers that
  # take the read data miss hold. While the read side has less hold slack at
  # the slow corner than the input side at the fast one, a buffer goes in
  # ahead of the macro's own. A stage that lowers the smaller of the two, or
  # takes the lead under the target, is taken out again. The stages are
  # the tree's smallest buffer.
  set output_pins [get_pins -filter "direction == output" [$macro getName]/*]
  set read_slack [hold_slack $output_pins func_slow -through]
  set stages {}
  set head $buffer
  while {$read_slack < $slack && [llength $stages] < 4} {
    set name macro_clock_delay_${index}_[llength $stages]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]] $name]
    set stage_net [odb::dbNet_create $block ${name}_out]
    $stage_net setSigType CLOCK
    [$stage findITerm Y] connect $stage_net
    [$stage findITerm A] connect $net
    [$head findITerm A] disconnect
    [$head findITerm A] connect $stage_net
    $stage setLocation {*}[$buffer getLocation]
    $stage setPlacementStatus PLACED
    estimate_parasitics -placement
    set stage_slack [hold_slack $input_pins func_fast]
    set stage_lead [macro_lead $macro $drivers]
    set stage_read_slack [hold_slack $output_pins func_slow -through]
    if {min($stage_slack, $stage_read_slack) <= min($slack, $read_slack) || $stage_lead < $lead_target} {
      [$head findITerm A] disconnect
      [$head findITerm A] connect $net
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      estimate_parasitics -placement
      break
    }
    lappend stages $name
    set head $stage
    set slack $stage_slack
    set lead $stage_lead
    set read_slack $stage_read_slack
  }
  remove_unloaded [lindex $candidates 0]
  set_dont_touch [get_cells [concat macro_clock_buffer_$index $stages]]
  dict set macro_registers [$macro getName] $drivers
  dict set macro_stages [$macro getName] [list $buffer $stages $net]
  puts [format "macro clock: %s on %s through %d delay stages, %.1f ps ahead of the earliest of its %d input registers, hold slack %.1f ps at its inputs at the fast corner and %.1f ps behind its outputs at the slow corner" \
    [$macro getName] [$net getName] [llength $stages] $lead [llength $drivers] $slack $read_slack]
}

# scan chains by clock leaf
# The chains are stitched by placement before the tree exists, so neighbours
# often sit on different leaves, and a QN to SI link of a few microns then
# misses hold by the skew and derated latency between them. Each chain keeps
# its flops, its lockup latches and its last flop, and every stretch between
# two latches is ordered again by leaf: the leaves from north to south by
# their flops' mean height, and the flops of a leaf likewise. A latch then
# takes its clock from the leaf of the flop that now drives it, and a leaf
# that the tree built for latches alone is taken out.
proc scan_sink {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set further {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($pin eq "SI" && [string match SDFH* $master])
            || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
            || [string match scan_out_gate_* [$inst getName]]} {
          return $iterm
        }
        if {[string match BUF* $master]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $further
  }
  error "scan chain broken at net [$net getName]"
}

# Chains in horizontal strips (SCAN_STRIPS rows) are ordered from east to
# west instead.
set rows [expr {[info exists ::env(SCAN_STRIPS)] && $::env(SCAN_STRIPS) eq "rows"}]
proc along {inst} {
  lassign [$inst getLocation] x y
  expr {$::rows ? $x : $y}
}

proc leaf_order {flops last} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set height 0
    foreach flop $members {
      incr height [along $flop]
    }
    set height [expr {$height / [llength $members]}]
    set members [lmap entry [lsort -integer -decreasing -index 0 \
      [lmap flop $members {list [along $flop] $flop}]] {lindex $entry 1}]
    if {$last in $members} {
      set height -1
      set members [concat [lsearch -all -inline -not -exact $members $last] $last]
    }
    lappend ranked [list $height $members]
  }
  set order {}
  foreach entry [lsort -integer -decreasing -index 0 $ranked] {
    lappend order {*}[lindex $entry 1]
  }
  return $order
}

proc leaf_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[lindex $flops $i-1] findITerm CLK] getNet] ne [[[lindex $flops $i] findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

set links 0
set changes_before 0
set changes_after 0
set lockups 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  # stretches between lockup latches, each with the net that feeds its head
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set stretches {}
  set flops {}
  set feed ""
  while {1} {
    set sink [scan_sink $net]
    set inst [$sink getInst]
    if {$feed eq ""} {
      set feed [$sink getNet]
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      continue
    }
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend stretches [list $feed $flops $inst]
      set flops {}
      set feed ""
      set net [[$inst findITerm Q] getNet]
      incr lockups
      continue
    }
    lappend stretches [list $feed $flops ""]
    break
  }

  set length 0
  foreach stretch $stretches {
    lassign $stretch feed flops latch
    incr length [llength $flops]
    incr links [expr {[llength $flops] - 1}]
    incr changes_before [leaf_changes $flops]
    set order [leaf_order $flops [expr {$latch eq "" ? [lindex $flops end] : ""}]]
    incr changes_after [leaf_changes $order]
    set data $feed
    foreach flop $order {
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $data
      set data [[$flop findITerm QN] getNet]
    }
    if {$latch ne ""} {
      set tail [lindex $order end]
      [$latch findITerm D] disconnect
      [$latch findITerm D] connect $data
      set latch_clock [[$latch findITerm CLK] getNet]
      [$latch findITerm CLK] disconnect
      [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
      remove_unloaded $latch_clock
      $latch setLocation {*}[$tail getLocation]
    }
  }
  lappend lengths $length
}
puts "scan order: $links links in 16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $changes_before across clock leaves before and $changes_after after, $lockups lockup latches"

# macro leads settled
# Each later macro's tap loads the tree above the earlier ones, and the chain
# order moves the leaves' loads, which took one lead 14 ps under its aim. A
# macro that now leads by less than the target loses its delay stages, the
# one next to the tree first, until it leads enough or has none left.
estimate_parasitics -placement
dict for {name tap} $macro_stages {
  lassign $tap buffer stages net
  set drivers [dict get $macro_registers $name]
  set lead [macro_lead [$block findInst $name] $drivers]
  while {$lead < $lead_target && [llength $stages] > 0} {
    set stage [$block findInst [lindex $stages end]]
    set stages [lrange $stages 0 end-1]
    set load [expr {[llength $stages] ? [$block findInst [lindex $stages end]] : $buffer}]
    set stage_net [[$stage findITerm Y] getNet]
    $stage setDoNotTouch 0
    $load setDoNotTouch 0
    [$load findITerm A] disconnect
    [$load findITerm A] connect $net
    $load setDoNotTouch 1
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $stage_net
    estimate_parasitics -placement
    set lead [macro_lead [$block findInst $name] $drivers]
    puts [format "macro clock: %s down to %d delay stages, %.1f ps ahead" $name [llength $stages] $lead]
  }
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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
buffer_bare_ports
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

# macro leads after repair
dict for {name drivers} $macro_registers {
  puts [format "macro lead: %s %.1f ps ahead of its earliest input register after repair" \
    $name [macro_lead [$block findInst $name] $drivers]]
}
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

save_stage 6_clock_tree
