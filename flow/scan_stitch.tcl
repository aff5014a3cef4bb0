# Scan chains of tss, stitched by placement into 16 chains
source flow/load.tcl
# A build with spare cells starts from the spare stage.
set start 4_global_place
if {[info exists ::env(SCAN_STITCH_START)]} {
  set start $::env(SCAN_STITCH_START)
}
load_stage $::env(RESULTS_DIR)/$start.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains 16
set scan_enable [[$block findBTerm scan_en] getNet]

# chains by strip
# The flops are cut by x into 16 strips of equal count. Inside a strip they are
# grouped by clock branch (the net on CLK, so each clock gate is a branch), the
# branches taken from north to south and the flops of a branch likewise, so a
# chain runs down its strip and ends near the south edge where its scan_out pin
# lies. The clock tree stage orders each branch's flops again by clock leaf.
# With SCAN_STRIPS set to rows the same is done turned a quarter: the strips
# are cut by y from north to south, and each chain runs west to end near the
# west edge.
set rows [expr {[info exists ::env(SCAN_STRIPS)] && $::env(SCAN_STRIPS) eq "rows"}]
proc across {inst} {
  lassign [$inst getLocation] x y
  expr {$::rows ? -$y : $x}
}
proc along {inst} {
  lassign [$inst getLocation] x y
  expr {$::rows ? $x : $y}
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [across $inst] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
set total [llength $flops]
set chain_lists {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set branches {}
  foreach flop [lrange $flops $first $last] {
    dict lappend branches [[[$flop findITerm CLK] getNet] getName] $flop
  }
  # The branch that holds the strip's southmost (westmost) flop goes last, so
  # the chain ends on that flop.
  set lowest ""
  foreach flop [lrange $flops $first $last] {
    if {$lowest eq "" || [along $flop] < [along $lowest]} {
      set lowest $flop
    }
  }
  set last_branch [[[$lowest findITerm CLK] getNet] getName]
  set ranked {}
  dict for {branch members} $branches {
    set height 0
    foreach flop $members {
      incr height [along $flop]
    }
    set members [lmap entry [lsort -integer -decreasing -index 0 \
      [lmap flop $members {list [along $flop] $flop}]] {lindex $entry 1}]
    set centroid [expr {$height / [llength $members]}]
    if {$branch eq $last_branch} {
      set centroid -1
    }
    lappend ranked [list $centroid $members]
  }
  set order {}
  foreach entry [lsort -integer -decreasing -index 0 $ranked] {
    lappend order {*}[lindex $entry 1]
  }

  # No chain may end on a synchronizer's first stage, whose output would then
  # reach a pin. Such a tail trades places with the flop before it.
  set tail [lindex $order end]
  if {[string match *stage1_q* [$tail getName]]} {
    set order [lreplace $order end-1 end $tail [lindex $order end-1]]
  }
  lappend chain_lists $order
}

# scan_out pins from west to east (north to south) take the strips in the
# same order, and move along their edge to the end of their chain's last flop
set outs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend outs [list [expr {$rows ? -[$box yMin] : [$box xMin]}] $chain]
}
set outs [lmap entry [lsort -integer -index 0 $outs] {lindex $entry 1}]

# The edge's other pins keep their places, and the scan pins step round them.
# A speed grade keeps the scan pins of the part that it replaces.
if {![info exists ::env(REFERENCE_PINS)] && !$rows} {
  set used_x {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMin] == 0} {
        lappend used_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  for {set strip 0} {$strip < $chains} {incr strip} {
    set chain [lindex $outs $strip]
    set x [expr {max(30.0, [lindex [[lindex $chain_lists $strip end] getLocation] 0] / double($dbu))}]
    while {[llength [lmap taken $used_x {expr {abs($taken - $x) < 1.9 ? 1 : [continue]}}]]} {
      set x [expr {$x + 2.0}]
    }
    lappend used_x $x [expr {$x + 1.0}]
    place_pin -pin_name "scan_out\[$chain\]" -layer M7 -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name "scan_in\[$chain\]" -layer M7 -location [list [expr {$x + 1.0}] 0] -force_to_die_boundary
  }
}

# On the west edge a pin steps to the nearest free place, up or down, and
# stays clear of the TAP at the north end.
if {$rows} {
  set used_y {}
  set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box xMin] == 0} {
        lappend used_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  for {set strip 0} {$strip < $chains} {incr strip} {
    set chain [lindex $outs $strip]
    set wanted [expr {[lindex [[lindex $chain_lists $strip end] getLocation] 1] / double($dbu)}]
    set wanted [expr {min(max($wanted, 4.0), $die_height - 32.0)}]
    for {set step 0} {1} {incr step} {
      set y [expr {$wanted + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * 2.0}]
      if {$y < 4.0 || $y > $die_height - 32.0} continue
      set taken [lmap other $used_y {expr {abs($other - $y) < 1.9 || abs($other - $y - 1.0) < 1.9 ? 1 : [continue]}}]
      if {[llength $taken] == 0} break
    }
    lappend used_y $y [expr {$y + 1.0}]
    place_pin -pin_name "scan_out\[$chain\]" -layer M6 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "scan_in\[$chain\]" -layer M6 -location [list 0 [expr {$y + 1.0}]] -force_to_die_boundary
  }
}

# Returns the port's net, making one for a port that nothing reads yet.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set lockups 0
set lengths {}
for {set strip 0} {$strip < $chains} {incr strip} {
  set order [lindex $chain_lists $strip]
  set chain [lindex $outs $strip]
  lappend lengths [llength $order]

  # head
  [[lindex $order 0] findITerm SI] connect [port_net "scan_in\[$chain\]"]

  # links, with a lockup latch where the clock branch changes
  # The latch is open while the launching clock is low, so the next branch
  # samples the old value whatever the skew between the branches.
  for {set i 1} {$i < [llength $order]} {incr i} {
    set from [lindex $order [expr {$i - 1}]]
    set to [lindex $order $i]
    set data [[$from findITerm QN] getNet]
    set from_clock [[$from findITerm CLK] getNet]
    if {$from_clock ne [[$to findITerm CLK] getNet]} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$i"]
      set link [odb::dbNet_create $block "scan_link_${chain}_$i"]
      [$latch findITerm D] connect $data
      [$latch findITerm CLK] connect $from_clock
      [$latch findITerm Q] connect $link
      $latch setLocation {*}[$from getLocation]
      $latch setPlacementStatus PLACED
      set data $link
      incr lockups
    }
    [$to findITerm SI] disconnect
    [$to findITerm SI] connect $data
  }

  # tail: scan_out is the last QN gated by scan_en, quiet outside shift
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect [[[lindex $order end] findITerm QN] getNet]
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $out_net
  set pin [[lindex [$out_bterm getBPins] 0] getBBox]
  if {$rows} {
    $gate setLocation [[$block getCoreArea] xMin] [$pin yMin]
  } else {
    $gate setLocation [$pin xMin] [expr {[[$block getCoreArea] yMin]}]
  }
  $gate setPlacementStatus PLACED
}
puts "scan stitch: $total flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"

# port buffers
# Every port that switches gets a buffer at its pin, the scan ports too now
# that they are wired. The command passes over ports that the functional case
# analysis holds constant: test_mode, scan_en and the gated scan_out pins get
# theirs by hand.
buffer_ports -inputs -outputs
set held {test_mode scan_en}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend held "scan_out\[$chain\]"
}
foreach port $held {
  set net [[[$block findBTerm $port] getNet] getName]
  set name [string map {[ _ ] {}} $port]
  insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${name}_buffer -net_name ${name}_buffered
}

global_connect
detailed_placement
check_placement
check_constraints

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 5_scan_stitch
write_verilog $::env(RESULTS_DIR)/5_scan_stitch.v

# The equivalence check compares functional mode only, so its copy of the
# netlist has no scan_out ports.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(RESULTS_DIR)/5_scan_stitch_functional.v
