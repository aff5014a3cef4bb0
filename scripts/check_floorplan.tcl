# Holds a placed or routed tss to its floorplan and scan targets

# part
# The phone part unless CHECK_PART names derivative W. The parts share every
# rule but the outline, the keep-out corner, the pin edges and the macro
# groups, which each part's block below holds.
set part phone
if {[info exists ::env(CHECK_PART)] && $::env(CHECK_PART) ne ""} {
  set part $::env(CHECK_PART)
}
if {$part ni {phone w}} {
  puts "FAIL  part $part is phone or w (CHECK_PART)"
  puts "floorplan check: cannot run"
  exit 1
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# a known fault from tests/cases, for the check's own failing runs
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL) eq "1"}]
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

# up to four examples for a result line
proc some {items} {
  if {[llength $items] == 0} {
    return ""
  }
  set text ": [join [lrange $items 0 3] {, }]"
  if {[llength $items] > 4} {
    append text ", ..."
  }
  return $text
}

proc file_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# phone part
# Portrait outline, keep-out at the north-east corner. tb_ west and m_axi_
# east on M4 or M6, the AXI pins below the keep-out. The rest on the south
# edge on M5 or M7, the TAP in the south-west corner, clk and rst_n at the
# centre.
proc phone_outline {} {
  global width height
  result [expr {abs($height / $width - 1.25) <= 0.01}] \
    [format "outline %.2f x %.2f um, height over width %.3f (1.25)" $width $height [expr {$height / $width}]]
}

proc phone_keepout {size} {
  global die
  list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]
}

proc phone_pin {name x0 y0 x1 y1 layer} {
  global die width keepout_box
  set x [um [expr {($x0 + $x1) / 2}]]
  if {[string match tb_* $name]} {
    return [expr {$x0 == [$die xMin] && $layer in {M4 M6}}]
  } elseif {[string match m_axi_* $name]} {
    return [expr {$x1 == [$die xMax] && $layer in {M4 M6} && $y1 <= [lindex $keepout_box 1]}]
  } elseif {$name in {tck tms tdi tdo trst_n}} {
    return [expr {$y0 == [$die yMin] && $layer in {M5 M7} && $x <= 30.0}]
  } elseif {$name in {clk rst_n}} {
    return [expr {$y0 == [$die yMin] && $layer in {M5 M7} && abs($x - $width / 2) <= 3.0}]
  }
  expr {$y0 == [$die yMin] && $layer in {M5 M7}}
}

# Staging: 2x2 about the vertical centre line in the upper middle, spill above
# fill, west column MY so every pin edge faces the channel. Bitmap: 2x2 in the
# south-east with the same mirroring. Queue: south, west of the bitmap group,
# pins facing west.
proc phone_macros {} {
  global width
  set ::centre [expr {$width / 2}]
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
                  && abs(($channel_west + $channel_east) / 2 - $::centre) <= 2.0}] \
      [format "staging channel %.1f to %.1f um about the centre, spill row above fill row" $channel_west $channel_east]
  }
  set south_east {$x0 > $::centre && $y1 <= 0.5 * $::height}
  set bitmap0 [macro fakeram_256x64 {bitmap\D*0}]
  macro_at $bitmap0 MY $south_east "bitmap, west column"
  macro_at [macro fakeram_256x64 {bitmap\D*1}] R0 $south_east "bitmap, east column"
  macro_at [macro fakeram_256x64 {bitmap\D*2}] MY $south_east "bitmap, west column"
  macro_at [macro fakeram_256x64 {bitmap\D*3}] R0 $south_east "bitmap, east column"
  if {$bitmap0 ne ""} {
    set beside "\$y1 <= 0.5 * \$::height && \$x1 <= [um [[$bitmap0 getBBox] xMin]]"
    macro_at [macro fakeram7_256x32 {queue\D*0}] R0 $beside "prefetch queue, west of the bitmap group"
    macro_at [macro fakeram7_256x32 {queue\D*1}] R0 $beside "prefetch queue, west of the bitmap group"
  }
}

# derivative W
# Landscape outline on the width grid, keep-out at the south-east corner.
# tb_ north and m_axi_ south on M5 or M7, the AXI pins west of the keep-out.
# The rest on the west edge on M4 or M6, the TAP at its north end, clk and
# rst_n at the centre.
proc w_outline {} {
  global die core width height dbu
  result [expr {[$die dx] == round(203.04 * $dbu) && [$die dy] == round(161.46 * $dbu)}] \
    [format "outline %.2f x %.2f um (203.04 x 161.46)" $width $height]
  result [expr {abs($width / $height - 1.25) <= 0.01}] \
    [format "width over height %.4f (1.25 within 0.01)" [expr {$width / $height}]]
  set area [expr {$width * $height}]
  result [expr {$area <= 32805.0}] [format "die area %.1f um2 (32805 at most)" $area]
  set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
  set smallest [tcl::mathfunc::min {*}$margins]
  set largest [tcl::mathfunc::max {*}$margins]
  result [expr {$smallest == round(2.16 * $dbu) && $largest == $smallest}] \
    [format "core margin %.2f to %.2f um (2.16 on every side)" [um $smallest] [um $largest]]
}

proc w_keepout {size} {
  global die
  list [expr {[$die xMax] - $size}] [$die yMin] [$die xMax] [expr {[$die yMin] + $size}]
}

proc w_pin {name x0 y0 x1 y1 layer} {
  global die height keepout_box
  set y [um [expr {($y0 + $y1) / 2 - [$die yMin]}]]
  if {[string match tb_* $name]} {
    return [expr {$y1 == [$die yMax] && $layer in {M5 M7}}]
  } elseif {[string match m_axi_* $name]} {
    return [expr {$y0 == [$die yMin] && $layer in {M5 M7} && $x1 <= [lindex $keepout_box 0]}]
  } elseif {$name in {tck tms tdi tdo trst_n}} {
    return [expr {$x0 == [$die xMin] && $layer in {M4 M6} && $height - $y <= 30.0}]
  } elseif {$name in {clk rst_n}} {
    return [expr {$x0 == [$die xMin] && $layer in {M4 M6} && abs($y - $height / 2) <= 3.0}]
  }
  expr {$x0 == [$die xMin] && $layer in {M4 M6}}
}

# The kit's SRAMs keep their pins on M4 at the west edge in R0 and MX and at
# the east edge in MY and R180, so a macro's orientation says which way its
# pins face.
proc faces_east {inst} {
  expr {[$inst getOrient] in {MY R180}}
}

proc box_um {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Staging: one row in the upper middle, spill pair west and fill pair east,
# each pair about a channel of its own, the fill pair flipped about the x axis.
# Bitmap: two columns in the south-west about their own channel. Queue: south
# of the staging row, level with the bitmap group.
proc w_macros {} {
  global width height
  set centre [expr {$width / 2}]
  set spill_west [macro fakeram7_64x256 {spill.*stage0}]
  set spill_east [macro fakeram7_64x256 {spill.*stage1}]
  set fill_west [macro fakeram7_64x256 {fill.*stage0}]
  set fill_east [macro fakeram7_64x256 {fill.*stage1}]
  set upper_middle {($y0 + $y1) / 2 >= 0.5 * $::height && $y1 <= $::height - 2.0}
  macro_at $spill_west MY $upper_middle "staging row, spill pair, west of its channel"
  macro_at $spill_east R0 $upper_middle "staging row, spill pair, east of its channel"
  macro_at $fill_west R180 $upper_middle "staging row, fill pair, west of its channel"
  macro_at $fill_east MX $upper_middle "staging row, fill pair, east of its channel"

  set staging [list $spill_west $spill_east $fill_west $fill_east]
  set staging_bottom $height
  if {"" ni $staging} {
    set boxes [lmap inst $staging {box_um $inst}]
    lassign $boxes spill0 spill1 fill0 fill1
    set row_bottom [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]]
    set row_top [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 3}]]
    set staging_bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    result [expr {$row_bottom < $row_top && [lindex $spill1 2] <= [lindex $fill0 0]}] \
      [format "staging macros in one row (%.1f to %.1f um shared), spill pair west of the fill pair" $row_bottom $row_top]
    set spill_channel [list [lindex $spill0 2] [lindex $spill1 0]]
    set fill_channel [list [lindex $fill0 2] [lindex $fill1 0]]
    result [expr {[lindex $spill_channel 0] < [lindex $spill_channel 1]
                  && [lindex $spill_channel 0] + [lindex $spill_channel 1] < 2 * $centre}] \
      [format "spill channel %.1f to %.1f um, west of the centre" {*}$spill_channel]
    result [expr {[lindex $fill_channel 0] < [lindex $fill_channel 1]
                  && [lindex $fill_channel 0] + [lindex $fill_channel 1] > 2 * $centre
                  && [lindex $fill_channel 1] <= [um $::keepout_left]}] \
      [format "fill channel %.1f to %.1f um, east of the centre and west of the keep-out" {*}$fill_channel]

    # The buses run the length of each channel from the tb_ pins to the AXI
    # pins, so no other macro may stand across a channel's span.
    set across {}
    foreach inst $::macros {
      if {$inst in $staging} continue
      lassign [box_um $inst] x0 y0 x1 y1
      foreach span [list $spill_channel $fill_channel] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
          lappend across [$inst getName]
        }
      }
    }
    result [expr {[llength $across] == 0}] "no macro across a staging channel ([llength $across] found[some $across])"
  }

  set bitmaps {}
  foreach index {0 1 2 3} {
    set inst [macro fakeram_256x64 "bitmap\\D*$index"]
    if {$inst eq ""} continue
    lappend bitmaps $inst
    set column [expr {[faces_east $inst] ? "west column, pins east" : "east column, pins west"}]
    macro_at $inst {R0 MY MX R180} "\$x1 <= $centre && \$y0 < 0.5 * $height && \$y1 <= $staging_bottom" \
      "bitmap, $column, south-west below the staging row"
  }
  if {[llength $bitmaps] == 0} return
  set west_column [lmap inst $bitmaps {expr {[faces_east $inst] ? [box_um $inst] : [continue]}}]
  set east_column [lmap inst $bitmaps {expr {[faces_east $inst] ? [continue] : [box_um $inst]}}]
  set ok [expr {[llength $west_column] == 2 && [llength $east_column] == 2}]
  set channel {0.0 0.0}
  if {[llength $west_column] && [llength $east_column]} {
    set channel [list [tcl::mathfunc::max {*}[lmap box $west_column {lindex $box 2}]] \
                      [tcl::mathfunc::min {*}[lmap box $east_column {lindex $box 0}]]]
  }
  if {$ok} {
    foreach column [list $west_column $east_column] {
      lassign $column upper lower
      if {[lindex $upper 0] >= [lindex $lower 2] || [lindex $lower 0] >= [lindex $upper 2]} {
        set ok 0
      }
    }
    set ok [expr {$ok && [lindex $channel 0] < [lindex $channel 1]}]
  }
  result $ok [format "bitmap columns about a channel %.1f to %.1f um (%d facing east, %d facing west)" \
    {*}$channel [llength $west_column] [llength $east_column]]

  set group [lmap inst $bitmaps {box_um $inst}]
  set group_left [tcl::mathfunc::min {*}[lmap box $group {lindex $box 0}]]
  set group_right [tcl::mathfunc::max {*}[lmap box $group {lindex $box 2}]]
  set group_bottom [tcl::mathfunc::min {*}[lmap box $group {lindex $box 1}]]
  set group_top [tcl::mathfunc::max {*}[lmap box $group {lindex $box 3}]]
  set level "\$y1 <= $staging_bottom && \$y0 < $group_top && \$y1 > $group_bottom
             && (\$x1 <= $group_left || \$x0 >= $group_right)"
  foreach index {0 1} {
    macro_at [macro fakeram7_256x32 "queue\\D*$index"] {R0 MY MX R180} $level \
      "prefetch queue, south of the staging row, level with the bitmap group"
  }
}

# layers
# Every rule below names layers by routing level, so a technology without
# exactly M1 to M9 at levels 1 to 9 stops the check here.
for {set level 1} {$level <= 9} {incr level} {
  set layer [$tech findLayer M$level]
  if {$layer eq "NULL" || [$layer getRoutingLevel] != $level} {
    puts "FAIL  routing layer M$level at level $level"
    puts "floorplan check: cannot run"
    exit 1
  }
}
if {[llength [$block getInsts]] == 0 || [llength [$block getBTerms]] == 0} {
  puts "FAIL  the layout holds cells and pins"
  puts "floorplan check: cannot run"
  exit 1
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
${part}_outline

# utilization
# Standard cells with taps, without fill and decap, plus macros, over the core
# less the keep-out.
set keepout 24.0
set keepout_box [${part}_keepout [expr {round($keepout * $dbu)}]]
lassign $keepout_box keepout_left keepout_bottom keepout_right keepout_top
set overlap_x [expr {max(0, min([$core xMax], $keepout_right) - max([$core xMin], $keepout_left))}]
set overlap_y [expr {max(0, min([$core yMax], $keepout_top) - max([$core yMin], $keepout_bottom))}]
set core_area [expr {[um [$core dx]] * [um [$core dy]] - [um $overlap_x] * [um $overlap_y]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![string match TAPCELL* $name] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "NOTE  standard cells %.1f um2 with taps, macros %.1f um2, core %.1f um2 less the keep-out" \
  $cell_area $macro_area $core_area]

# The routed layout (CHECK_FINAL=1) must come within one point of the target,
# the spread between routed runs on the frozen outline.
# Before the tree and repair the cells have not grown yet, so only the ceiling holds.
if {$final} {
  result [expr {$utilization >= 52.0 && $utilization <= 54.0}] [format "utilization %.1f%% (53%% target, 52 to 54 routed)" $utilization]
} else {
  result [expr {$utilization <= 53.0}] [format "utilization %.1f%% before growth (53%% at most)" $utilization]
}
result [expr {$slvt <= 0.25 * $cells}] [format "SLVT %d of %d cells, %.1f%% (25%% at most)" $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}]]

# keep-out
# No cell, row, pin, fill, wire or via on M1 to M7 may touch the keep-out
# corner, special nets included. M8 and M9 pass over it.
proc box_touches {box} {
  lassign $::keepout_box left bottom right top
  expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}
}
proc low {layer} {
  set level [$layer getRoutingLevel]
  expr {$level >= 1 && $level <= 7}
}
set inside {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [box_touches [$inst getBBox]]} {
    lappend inside [$inst getName]
  }
}
result [expr {[llength $inside] == 0}] "no cell in the keep-out ([llength $inside] found[some $inside])"

set rows_inside 0
foreach row [$block getRows] {
  if {[box_touches [$row getBBox]]} {
    incr rows_inside
  }
}
result [expr {$rows_inside == 0}] "no row in the keep-out ($rows_inside found)"

set pins_inside {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[low [$box getTechLayer]] && [box_touches $box]} {
        lappend pins_inside [$bterm getName]
      }
    }
  }
}
result [expr {[llength $pins_inside] == 0}] "no pin on M1 to M7 in the keep-out ([llength $pins_inside] found[some $pins_inside])"

set fill_inside 0
foreach fill [$block getFills] {
  if {[low [$fill getTechLayer]] && [box_touches [$fill getRect]]} {
    incr fill_inside
  }
}
result [expr {$fill_inside == 0}] "no fill on M1 to M7 in the keep-out ($fill_inside found)"

# wires and vias, one pass over every net
# The same pass finds signal shapes above M7. A via counts on both its layers,
# so a VIA78 in the corner puts metal on M7.
set wires_inside {}
set vias_inside {}
set high {}
set routed 0
set shapes 0
proc via_levels {via} {
  list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set name [$net getName]

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [via_levels $via] bottom top
        if {$bottom <= 7 && [box_touches $box]} {
          lappend vias_inside $name
        }
        if {!$supply && $top > 7} {
          lappend high $name
        }
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level <= 7 && [box_touches $box]} {
          lappend wires_inside $name
        }
        if {!$supply && $level > 7} {
          lappend high $name
        }
      }
    }
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      incr shapes
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [via_levels $via] bottom top
        if {$bottom <= 7 && [box_touches $shape]} {
          lappend vias_inside $name
        }
      } else {
        set top [[$piece cget -layer] getRoutingLevel]
        if {$top <= 7 && [box_touches $shape]} {
          lappend wires_inside $name
        }
      }
      if {$top > 7 && !$supply} {
        lappend high $name
      }
    }
  }
}
# A routed layout whose wires were not read would pass the keep-out vacuously.
if {$final} {
  result [expr {$shapes > 0}] "routed wires read ($routed nets, $shapes shapes)"
}
set wires_inside [lsort -unique $wires_inside]
set vias_inside [lsort -unique $vias_inside]
result [expr {[llength $wires_inside] == 0}] "no wire on M1 to M7 in the keep-out ([llength $wires_inside] nets[some $wires_inside])"
result [expr {[llength $vias_inside] == 0}] "no via onto M1 to M7 in the keep-out ([llength $vias_inside] nets[some $vias_inside])"

# blockages
proc covers_keepout {box} {
  lassign $::keepout_box left bottom right top
  expr {[$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top}
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers_keepout $box]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set blocked [lsort -unique $blocked]
result [expr {[llength [lsearch -all -inline -regexp $blocked {^M[1-7]$}]] == 7}] "routing blockages over the keep-out on M1 to M7 ($blocked)"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers_keepout [$blockage getBBox]]} {
    set placement_blocked 1
  }
}
result $placement_blocked "placement blockage over the keep-out"

# pins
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
  if {![${part}_pin $name $x0 $y0 $x1 $y1 $layer]} {
    lappend misplaced [format "%s at (%.1f, %.1f) on %s" $name $x $y $layer]
  }
}
result [expr {[llength $misplaced] == 0}] "pins on their edges and layers ([llength $misplaced] off[some $misplaced])"

# macros
# Found by master and path, and held to the part's groups.
proc macro {master pattern} {
  set found {}
  foreach inst $::macros {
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
proc macro_at {inst orients test text} {
  if {$inst eq ""} return
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set ok [expr {[$inst getOrient] in $orients && [$inst isFixed] && [expr $test]}]
  result $ok [format "%s %s at (%.1f, %.1f), %s" [$inst getName] [$inst getOrient] $x0 $y0 $text]
}
${part}_macros

# routing layers
# Signal wires, vias and pins stay on M1 to M7. M8 and M9 carry VDD and VSS alone.
set high [lsort -unique $high]
result [expr {[llength $high] == 0}] "no signal above M7 ([llength $high] nets[some $high])"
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
# A chain is followed from its scan_in port through SI and QN to scan_out,
# across lockup latches and the buffers, inverters and hold cells that repair
# may put in a link.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

proc passes_through {inst} {
  regexp {^(DLL|BUF|HB|INV)} [[$inst getMaster] getName]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# the scan flop whose SI a net reaches, breadth first
proc next_scan_flop {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set further {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          return $inst
        }
        if {[passes_through $inst]} {
          lappend further {*}[output_nets $inst]
        }
      }
    }
    set frontier $further
  }
  return ""
}

# Whether a net reaches the named port through buffers and at most one gate
# (the scan_en AND).
proc reaches_port {net port} {
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set further {}
    foreach entry $frontier {
      lassign $entry current gates
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set used [expr {[passes_through $inst] ? $gates : $gates + 1}]
        if {$used > 1} continue
        foreach output [output_nets $inst] {
          lappend further [list $output $used]
        }
      }
    }
    set frontier $further
  }
  return 0
}

# synchronizer first stages
# The tss_sync and tss_reset_sync instances are found from the RTL's
# hierarchy, and their first stage is the register stage1_q. Generate scopes
# may sit between the path's parts, so the parts are joined by a wildcard.
package require json
set design [json::json2dict [file_text design.json]]
set children {}
foreach file [dict get $design files] {
  set text [file_text $file]
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  foreach body [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp {\mmodule\s+(\w+)} $body -> module]} continue
    dict set children $module [regexp -all -inline \
      {\m(\w+)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(} $body]
  }
}
proc instance_paths {module} {
  if {$module eq [dict get $::design top]} {
    return [list ""]
  }
  set found {}
  dict for {parent triples} $::children {
    foreach {match child instance} $triples {
      if {$child eq $module} {
        foreach above [instance_paths $parent] {
          lappend found "$above*$instance."
        }
      }
    }
  }
  return $found
}
set first_stage_patterns {}
foreach module {tss_sync tss_reset_sync} {
  foreach instance_path [instance_paths $module] {
    lappend first_stage_patterns "[string range $instance_path 1 end]stage1_q*"
  }
}
set first_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *stage1_q* $name] || [$inst findITerm CLK] eq "NULL"} continue
  foreach pattern $first_stage_patterns {
    if {[string match $pattern $name]} {
      dict set first_stages $name 1
    }
  }
}

set lengths {}
set unterminated {}
set on_sync {}
set on_chain {}
set twice 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set flop [next_scan_flop $net]
    if {$flop eq ""} break
    if {[dict exists $on_chain [$flop getName]]} {
      incr twice
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length

  if {$last eq "" || $net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    lappend unterminated $chain
  }
  if {$last ne "" && [dict exists $first_stages [$last getName]]} {
    lappend on_sync "chain $chain on [$last getName]"
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set chained [dict size $on_chain]
result [expr {$chained == [llength $flops] && $twice == 0}] \
  "every scan flop on a chain ($chained of [llength $flops], $twice reached twice)"
result [expr {[llength $unterminated] == 0}] "every chain ends on its scan_out pin ([llength $unterminated] do not[some $unterminated])"
result [expr {$shortest > 0 && ($longest - $shortest) <= 0.02 * $longest}] "16 chains within 2% ($shortest to $longest flops)"
set synchronized [llength [lmap name [dict keys $first_stages] {expr {[dict exists $on_chain $name] ? 1 : [continue]}}]]
result [expr {[dict size $first_stages] > 0 && [llength $on_sync] == 0}] \
  "no chain ends on a synchronizer's first stage ([dict size $first_stages] first stages, $synchronized on chains, [llength $on_sync] at an end[some $on_sync])"

# clock-pin slew
# This script reads no timing, so a clock-path slew limit in any mode's
# constraints fails here until a measurement on the final layout replaces it.
set constraints [lsort [glob -nocomplain constraints/*.sdc constraints/*.tcl]]
if {[llength $constraints] == 0} {
  result 0 "constraints found to look for a clock-path slew limit"
}
set limiting {}
foreach file $constraints {
  set text [file_text $file]
  regsub -all {\\\n} $text { } text
  if {[regexp {(?n)^\s*set_max_transition\M[^#\n]*-clock_path} $text]} {
    lappend limiting [file tail $file]
  }
}
if {[llength $limiting] == 0} {
  puts "NOTE  no constraint limits clock-path slew (set_max_transition -clock_path), so clock-pin slew is not limited and not measured"
} else {
  result 0 "clock-path slew limited in $limiting is not measured by this check"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
