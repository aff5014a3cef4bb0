# Holds a placed or routed tss to its floorplan and scan targets

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# a known fault from tests/cases, for the check's own failing run
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
result [expr {abs($height / $width - 1.25) <= 0.01}] \
  [format "outline %.2f x %.2f um, height over width %.3f (1.25)" $width $height [expr {$height / $width}]]

# utilization
# Standard cells with taps, without fill and decap, plus macros, over the core
# less the keep-out.
set keepout 24.0
set keepout_box [list [expr {[$die xMax] - round($keepout * $dbu)}] [expr {[$die yMax] - round($keepout * $dbu)}] [$die xMax] [$die yMax]]
set overlap_x [expr {max(0, [$core xMax] - [lindex $keepout_box 0])}]
set overlap_y [expr {max(0, [$core yMax] - [lindex $keepout_box 1])}]
set core_area [expr {[um [$core dx]] * [um [$core dy]] - [um $overlap_x] * [um $overlap_y]}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock] && ![string match TAPCELL* $name]} {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set utilization [expr {100.0 * $used / $core_area}]
# The routed layout (CHECK_FINAL=1) must come within 3 points of the target.
# Before the tree and repair the cells have not grown yet, so only the ceiling holds.
if {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL) eq "1"} {
  result [expr {$utilization >= 50.0 && $utilization <= 56.0}] [format "utilization %.1f%% (53%% target, routed)" $utilization]
} else {
  result [expr {$utilization <= 53.0}] [format "utilization %.1f%% before growth (53%% at most)" $utilization]
}
result [expr {$slvt <= 0.25 * $cells}] [format "SLVT %d of %d cells (25%% at most)" $slvt $cells]

# keep-out
# No instance, no row, and no wire on M1 to M7 may touch the north-east corner.
proc touches {box} {
  lassign $::keepout_box x0 y0 x1 y1
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}
set inside {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [touches [$inst getBBox]]} {
    lappend inside [$inst getName]
  }
}
result [expr {[llength $inside] == 0}] "no cell in the keep-out ([llength $inside] found [lrange $inside 0 3])"
set rows_inside 0
foreach row [$block getRows] {
  if {[touches [$row getBBox]]} {
    incr rows_inside
  }
}
result [expr {$rows_inside == 0}] "no row in the keep-out ($rows_inside found)"
set low_layers {M1 M2 M3 M4 M5 M6 M7}
set wires_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] in $low_layers && [touches $box]} {
        incr wires_inside
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in $low_layers && [touches [$shape getBox]]} {
        incr wires_inside
      }
    }
  }
}
result [expr {$wires_inside == 0}] "no wire on M1 to M7 in the keep-out ($wires_inside found)"
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keepout_box 0] && [$box yMin] <= [lindex $keepout_box 1]
      && [$box xMax] >= [lindex $keepout_box 2] && [$box yMax] >= [lindex $keepout_box 3]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
result [expr {[llength [lsort -unique $blocked]] == 7}] "routing blockages over the keep-out on M1 to M7 ([lsort -unique $blocked])"

# pins
# tb_ west and m_axi_ east on M4 or M6, the AXI pins below the keep-out. The
# rest on the south edge on M5 or M7, the TAP in the south-west corner, clk and
# rst_n at the centre.
proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $place x0 y0 x1 y1 layer
  set x [um [expr {($x0 + $x1) / 2}]]
  set y [um [expr {($y0 + $y1) / 2}]]
  if {[string match tb_* $name]} {
    set ok [expr {$x0 == [$die xMin] && $layer in {M4 M6}}]
  } elseif {[string match m_axi_* $name]} {
    set ok [expr {$x1 == [$die xMax] && $layer in {M4 M6} && $y1 <= [lindex $keepout_box 1]}]
  } elseif {$name in {tck tms tdi tdo trst_n}} {
    set ok [expr {$y0 == [$die yMin] && $layer in {M5 M7} && $x <= 30.0}]
  } elseif {$name in {clk rst_n}} {
    set ok [expr {$y0 == [$die yMin] && $layer in {M5 M7} && abs($x - $width / 2) <= 3.0}]
  } else {
    set ok [expr {$y0 == [$die yMin] && $layer in {M5 M7}}]
  }
  if {!$ok} {
    lappend misplaced [format "%s at (%.1f, %.1f) on %s" $name $x $y $layer]
  }
}
result [expr {[llength $misplaced] == 0}] "pins on their edges and layers ([llength $misplaced] off [lrange $misplaced 0 3])"

# macros
# Found by master and path. Staging: 2x2 about the vertical centre line in the
# upper middle, spill above fill, west column MY so every pin edge faces the
# channel. Bitmap: 2x2 in the south-east with the same mirroring. Queue: south,
# west of the bitmap group, pins facing west.
proc macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result 0 "one $master matching $pattern ([llength $found] found)"
    return ""
  }
  return [lindex $found 0]
}
proc macro_at {inst orient test text} {
  if {$inst eq ""} return
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set ok [expr {[$inst getOrient] eq $orient && [$inst isFixed] && [expr $test]}]
  result $ok [format "%s %s at (%.1f, %.1f), %s" [$inst getName] [$inst getOrient] $x0 $y0 $text]
}
set centre [expr {$width / 2}]
set spill_west [macro fakeram7_64x256 {spill.*stage0}]
set spill_east [macro fakeram7_64x256 {spill.*stage1}]
set fill_west [macro fakeram7_64x256 {fill.*stage0}]
set fill_east [macro fakeram7_64x256 {fill.*stage1}]
set upper_middle {$y0 >= 0.4 * $::height && $y1 <= $::height - 2.0}
macro_at $spill_west MY "$upper_middle && \$x1 < \$::centre" "staging, upper row, west"
macro_at $spill_east R0 "$upper_middle && \$x0 > \$::centre" "staging, upper row, east"
macro_at $fill_west MY "$upper_middle && \$x1 < \$::centre" "staging, lower row, west"
macro_at $fill_east R0 "$upper_middle && \$x0 > \$::centre" "staging, lower row, east"
if {$spill_west ne "" && $fill_west ne "" && $spill_east ne ""} {
  set channel_west [um [[$spill_west getBBox] xMax]]
  set channel_east [um [[$spill_east getBBox] xMin]]
  result [expr {[[$spill_west getBBox] yMin] > [[$fill_west getBBox] yMax]
                && abs(($channel_west + $channel_east) / 2 - $centre) <= 2.0}] \
    [format "staging channel %.1f to %.1f um about the centre, spill row above fill row" $channel_west $channel_east]
}
set south_east {$x0 > $::centre && $y1 <= 0.5 * $::height}
macro_at [macro fakeram_256x64 {bitmap\D*0}] MY $south_east "bitmap, west column"
macro_at [macro fakeram_256x64 {bitmap\D*1}] R0 $south_east "bitmap, east column"
macro_at [macro fakeram_256x64 {bitmap\D*2}] MY $south_east "bitmap, west column"
macro_at [macro fakeram_256x64 {bitmap\D*3}] R0 $south_east "bitmap, east column"
set bitmap_west [um [[[macro fakeram_256x64 {bitmap\D*0}] getBBox] xMin]]
set beside "\$y1 <= 0.5 * \$::height && \$x1 <= $bitmap_west"
macro_at [macro fakeram7_256x32 {queue\D*0}] R0 $beside "prefetch queue, west of the bitmap group"
macro_at [macro fakeram7_256x32 {queue\D*1}] R0 $beside "prefetch queue, west of the bitmap group"

# routing layers
# Signal wires and pins stay on M1 to M7. M8 and M9 carry VDD and VSS alone.
set high {}
foreach net [$block getNets] {
  set type [$net getSigType]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high [$net getName]
        break
      }
    }
  }
  if {$type ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} {
          lappend high [$net getName]
        }
      }
    }
  }
}
result [expr {[llength $high] == 0}] "no signal above M7 ([llength [lsort -unique $high]] nets)"
set supply_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    result 0 "supply net $name exists"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {"M8" in $supply_layers && "M9" in $supply_layers}] "supply mesh on M8 and M9 ($supply_layers)"

# scan chains
# A chain is followed from its scan_in port through SI and QN to scan_out.
# Before stitching no SI hangs on a scan_in port or another flop's QN, and then
# no chain is judged.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set stitched 0
foreach flop $flops {
  set si_net [[$flop findITerm SI] getNet]
  if {$si_net eq "NULL"} continue
  foreach bterm [$si_net getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      incr stitched
    }
  }
  foreach iterm [$si_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "QN" && [$iterm getInst] ne $flop} {
      incr stitched
    }
  }
}
# The scan flop whose SI a net reaches, directly or through lockup latches,
# buffers and hold delay cells, searched breadth first a few cells deep.
proc next_scan_flop {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set further {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          return $inst
        }
        if {![$iterm isInputSignal]} continue
        if {[string match DLL* $master]} {
          lappend further [[$inst findITerm Q] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier [lsearch -all -inline -not $further NULL]
  }
  return ""
}

if {$stitched == 0} {
  puts "NOTE  [llength $flops] scan flops, chains not stitched yet: lengths not judged"
} else {
  set lengths {}
  set unterminated {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set seen {}
    while {$net ne "NULL"} {
      set flop [next_scan_flop $net]
      if {$flop eq "" || [dict exists $seen [$flop getName]]} break
      dict set seen [$flop getName] 1
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length

    # the chain's last QN reaches its scan_out pin through the scan_en gate
    set reaches 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach bterm [[$output getNet] getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]"} {
            set reaches 1
          }
        }
      }
    }
    if {!$reaches} {
      lappend unterminated $chain
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set total [tcl::mathop::+ {*}$lengths]
  result [expr {$total == [llength $flops]}] "every scan flop on a chain ($total of [llength $flops])"
  result [expr {[llength $unterminated] == 0}] "every chain ends on its scan_out pin ([llength $unterminated] do not: $unterminated)"
  result [expr {$shortest > 0 && ($longest - $shortest) <= 0.02 * $longest}] "16 chains within 2% ($shortest to $longest flops)"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
