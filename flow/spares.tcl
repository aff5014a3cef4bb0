# Spare cells and revision cells of revision B, after global placement
source flow/load.tcl
load_stage $::env(RESULTS_DIR)/4_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

estimate_parasitics -placement
with_output_to_variable slack_before {report_worst_slack -max -digits 1}
with_output_to_variable tns_before {report_tns -digits 1}
puts "before the spares: [string trim $slack_before], [string trim $tns_before]"

# rows and sites
set core [$block getCoreArea]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set site_origin [$core xMin]

# Returns the y of the row nearest to y, and the row above it, or below it at
# the top of the core.
proc row_pair {y} {
  global row_orient row_height core
  set row [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
  while {![dict exists $row_orient $row]} {
    set row [expr {$row - $row_height}]
  }
  set other [expr {$row + $row_height}]
  if {![dict exists $row_orient $other]} {
    set other [expr {$row - $row_height}]
  }
  return [list $row $other]
}

# Makes a spare cell and puts it at x, y (dbu) on its row.
proc spare_cell {name master x y} {
  global block db row_orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Lays cells out left to right from the centre's x on one row, each entry a
# name and a master; returns the instances.
proc spare_row {centre_x y entries} {
  global db site_width site_origin
  set width 0
  foreach {name master} $entries {
    incr width [[$db findMaster $master] getWidth]
  }
  set x [expr {$site_origin + round(($centre_x - $width / 2.0 - $site_origin) / $site_width) * $site_width}]
  set made {}
  foreach {name master} $entries {
    set inst [spare_cell $name $master $x $y]
    incr x [[$db findMaster $master] getWidth]
    lappend made $inst
  }
  return $made
}

# Centres (um) of the standard cells other than taps and spares, as a flat
# x y list of all of them and one of the control logic's.
proc placed_centres {} {
  global block dbu
  set all {}
  set control {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* $name]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend all $x $y
    if {[regexp {^u_(cmd_decoder|hazard_table|scheduler|residency|mbist)\.} $name]} {
      lappend control $x $y
    }
  }
  return [list $all $control]
}

# placed cells
lassign [placed_centres] cells control
if {[llength $control] == 0} {
  error "no control cells found"
}
set start_location [dict create]
foreach inst [$block getInsts] {
  dict set start_location [$inst getName] [$inst getLocation]
}

# cover of the control cells
# A change to the control logic must find a cluster within 15 um, a wire that
# needs no repeater at SS. Centres are picked greedily among the control cells,
# each time the one with the most control cells not yet covered within the
# radius. The radius is 3 um short of 15, since a cluster spans about 2.5 um
# and legalization moves its cells a little.
set radius 12.0
set count [expr {[llength $control] / 2}]
set bins [dict create]
for {set i 0} {$i < $count} {incr i} {
  lassign [lrange $control [expr {2 * $i}] [expr {2 * $i + 1}]] x y
  dict lappend bins [expr {int($x / $radius)}],[expr {int($y / $radius)}] $i
}
for {set i 0} {$i < $count} {incr i} {
  lassign [lrange $control [expr {2 * $i}] [expr {2 * $i + 1}]] x y
  set column [expr {int($x / $radius)}]
  set row [expr {int($y / $radius)}]
  set near {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {![dict exists $bins $key]} continue
      foreach j [dict get $bins $key] {
        set distance [expr {abs([lindex $control [expr {2 * $j}]] - $x) + abs([lindex $control [expr {2 * $j + 1}]] - $y)}]
        if {$distance <= $radius} {
          lappend near $j
        }
      }
    }
  }
  set neighbours($i) $near
  set uncovered($i) [llength $near]
  set covered($i) 0
}
set centres {}
set left $count
while {$left > 0} {
  set best -1
  set most 0
  for {set i 0} {$i < $count} {incr i} {
    if {$uncovered($i) > $most} {
      set most $uncovered($i)
      set best $i
    }
  }
  lappend centres [lindex $control [expr {2 * $best}]] [lindex $control [expr {2 * $best + 1}]]
  foreach j $neighbours($best) {
    if {$covered($j)} continue
    set covered($j) 1
    incr left -1
    foreach k $neighbours($j) {
      incr uncovered($k) -1
    }
  }
}
set clusters $::env(SPARE_CLUSTERS)
set control_clusters [expr {[llength $centres] / 2}]
if {$control_clusters > $clusters} {
  error "the control cells need $control_clusters clusters within $radius um, more than the $clusters of SPARE_CLUSTERS"
}

# spread over the rest
# The other clusters go one at a time to the standard cell farthest from every
# centre so far.
set nearest {}
foreach {x y} $cells {
  set closest Inf
  foreach {cx cy} $centres {
    set closest [expr {min($closest, abs($x - $cx) + abs($y - $cy))}]
  }
  lappend nearest $closest
}
while {[llength $centres] < 2 * $clusters} {
  set far -1.0
  set index 0
  set i 0
  foreach distance $nearest {
    if {$distance > $far} {
      set far $distance
      set index $i
    }
    incr i
  }
  set cx [lindex $cells [expr {2 * $index}]]
  set cy [lindex $cells [expr {2 * $index + 1}]]
  lappend centres $cx $cy
  set updated {}
  set i 0
  foreach {x y} $cells {
    lappend updated [expr {min([lindex $nearest $i], abs($x - $cx) + abs($y - $cy))}]
    incr i
  }
  set nearest $updated
}
puts [format "spares: %d clusters cover the control cells within %.1f um, %d more spread out, every cell within %.1f um of a centre" \
  $control_clusters $radius [expr {$clusters - $control_clusters}] [tcl::mathfunc::max {*}$nearest]]

# clusters
# Twelve cells in two rows: the flop, the XOR, the buffer and the tie-low on
# the centre's row, the rest on the row next to it. Every input and the flop's
# D are on the tie-low net, and the outputs and the tie-high are left open.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set added {}
set touch_cells {}
set touch_nets {}
set spare_index 0
foreach {cx cy} $centres {
  set prefix spare_$spare_index
  lassign [row_pair [expr {round($cy * $dbu)}]] row other
  set x [expr {$cx * $dbu}]
  set first [spare_row $x $row [list \
    ${prefix}_flop SDFHx1_ASAP7_75t_R ${prefix}_xor2 XOR2x2_ASAP7_75t_R \
    ${prefix}_buf BUFx2_ASAP7_75t_R ${prefix}_tielo TIELOx1_ASAP7_75t_R]]
  set second [spare_row $x $other [list \
    ${prefix}_aoi22 AOI22x1_ASAP7_75t_R ${prefix}_oai22 OAI22x1_ASAP7_75t_R \
    ${prefix}_nand2_0 NAND2x1_ASAP7_75t_R ${prefix}_nand2_1 NAND2x1_ASAP7_75t_R \
    ${prefix}_nor2 NOR2x1_ASAP7_75t_R ${prefix}_inv_0 INVx1_ASAP7_75t_R \
    ${prefix}_inv_1 INVx1_ASAP7_75t_R ${prefix}_tiehi TIEHIx1_ASAP7_75t_R]]
  set tie [odb::dbNet_create $block ${prefix}_tie]
  [[$block findInst ${prefix}_tielo] findITerm L] connect $tie
  foreach inst [concat $first $second] {
    lappend added $inst
    set kind [$inst getName]
    if {[string match *_flop $kind]} {
      [$inst findITerm D] connect $tie
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      # Stitching takes each link from a QN net, so the spare flop gets one,
      # and SI reads it until the chains are stitched, so no input floats.
      set output [odb::dbNet_create $block ${prefix}_flop_qn]
      [$inst findITerm QN] connect $output
      [$inst findITerm SI] connect $output
      continue
    }
    lappend touch_cells $kind
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
  }
  lappend touch_nets ${prefix}_tie
  incr spare_index
}

# TAP spares
# Two flops with asynchronous set and reset on tck, off the chains, and an
# inverter for a falling-edge clock, at the centroid of the TAP's cells.
set tap_x 0.0
set tap_y 0.0
set tap_cells {}
foreach inst [$block getInsts] {
  if {[string match u_tap.* [$inst getName]] && ![string match u_tap.u_revision.* [$inst getName]]} {
    lappend tap_cells $inst
  }
}
if {[llength $tap_cells] == 0} {
  error "no TAP cells found"
}
foreach inst $tap_cells {
  lassign [$inst getLocation] x y
  set tap_x [expr {$tap_x + $x / double([llength $tap_cells])}]
  set tap_y [expr {$tap_y + $y / double([llength $tap_cells])}]
}
lassign [row_pair [expr {round($tap_y)}]] row other
set tap_flops [spare_row $tap_x $row [list \
  spare_tck_flop_0 DFFASRHQNx1_ASAP7_75t_R spare_tck_flop_1 DFFASRHQNx1_ASAP7_75t_R]]
set tap_gates [spare_row $tap_x $other [list \
  spare_tck_inv INVx1_ASAP7_75t_R spare_tck_tiehi TIEHIx1_ASAP7_75t_R spare_tck_tielo TIELOx1_ASAP7_75t_R]]
set high [odb::dbNet_create $block spare_tck_high]
set low [odb::dbNet_create $block spare_tck_low]
[[$block findInst spare_tck_tiehi] findITerm H] connect $high
[[$block findInst spare_tck_tielo] findITerm L] connect $low
set tck_net [[$block findBTerm tck] getNet]
foreach flop $tap_flops {
  [$flop findITerm CLK] connect $tck_net
  [$flop findITerm D] connect $low
  [$flop findITerm SETN] connect $high
  [$flop findITerm RESETN] connect $high
}
[[$block findInst spare_tck_inv] findITerm A] connect $low
lappend added {*}$tap_flops {*}$tap_gates
lappend touch_cells spare_tck_inv spare_tck_tiehi spare_tck_tielo
lappend touch_nets spare_tck_high spare_tck_low

# revision cells
# Each version bit's spare tie cell goes to the site beside its driving one, so
# a metal change can move the bit's net across. Both are locked through this
# and every later legalization to keep the pair together.
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps [$inst getBBox]
  }
}
set revision_cells {}

# Sites that the revision cells hold: every bit's driving cell, and each spare
# once placed. A spare must not land on one of them, since both are locked.
set revision_held {}
foreach inst [$block getInsts] {
  if {![string match u_tap.u_revision.u_rev* [$inst getName]]} continue
  set net [[$inst findITerm [expr {[string match *_hi [$inst getName]] ? "H" : "L"}]] getNet]
  if {$net ne "NULL" && ([llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] > 0
                          || [llength [$net getBTerms]] > 0)} {
    lappend revision_held [$inst getBBox]
  }
}
proc revision_clear {x y width} {
  global revision_held row_height
  foreach held $revision_held {
    if {$x < [$held xMax] && $x + $width > [$held xMin] && $y < [$held yMax] && $y + $row_height > [$held yMin]} {
      return 0
    }
  }
  return 1
}

for {set bit 0} {$bit < 4} {incr bit} {
  set loaded {}
  set unloaded {}
  foreach side {hi lo} pin {H L} {
    set inst [$block findInst u_tap.u_revision.u_rev${bit}_$side]
    if {$inst eq "NULL"} {
      error "no revision cell u_tap.u_revision.u_rev${bit}_$side: the spare stage needs revision B's RTL"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_out]
      [$inst findITerm $pin] connect $net
    }
    set readers [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$readers > 0 || [llength [$net getBTerms]] > 0} {
      lappend loaded $inst
    } else {
      lappend unloaded $inst
    }
    lappend revision_cells $inst
    lappend touch_nets [$net getName]
  }
  if {[llength $loaded] != 1} {
    error "revision bit $bit has [llength $loaded] tie cells with loads, not one"
  }
  set drive [lindex $loaded 0]
  set spare [lindex $unloaded 0]
  lassign [$drive getLocation] x y
  set box [$drive getBBox]
  set width [[$spare getMaster] getWidth]
  set placed 0
  set candidates [list [$box xMax] [expr {[$box xMin] - $width}]]
  for {set step 1} {$step <= 8} {incr step} {
    lappend candidates [expr {[$box xMax] + $step * $site_width}] [expr {[$box xMin] - $width - $step * $site_width}]
  }
  foreach candidate $candidates {
    set clear [revision_clear $candidate $y $width]
    foreach tap $taps {
      if {$candidate < [$tap xMax] && $candidate + $width > [$tap xMin] && $y < [$tap yMax] && $y + $row_height > [$tap yMin]} {
        set clear 0
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == $y && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} {
        if {$candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax]} {
          set clear 0
        }
      }
    }
    if {$clear} {
      $spare setOrient [$drive getOrient]
      $spare setLocation $candidate $y
      lappend revision_held [$spare getBBox]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "no free site beside [$drive getName]"
  }
  $drive setPlacementStatus LOCKED
  $spare setPlacementStatus LOCKED
  puts [format "revision: bit %d drive %s spare %s at %.3f %.3f" $bit [$drive getName] [$spare getName] \
    [expr {$candidate / double($dbu)}] [expr {$y / double($dbu)}]]
}
lappend touch_cells {*}[lmap inst $revision_cells {$inst getName}]

# Gates, ties and tie nets are kept from repair and removal. The spare flops
# are left free, since the tree builder and scan stitching reconnect them.
set_dont_touch [get_cells $touch_cells]
set_dont_touch [get_nets $touch_nets]

global_connect
detailed_placement
check_placement

# area
set area 0.0
set by_master [dict create]
foreach inst $added {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set area [expr {$area + $cell_area}]
  dict incr by_master [$master getName]
  dict set master_area [$master getName] $cell_area
}
set types [lmap {name number} $by_master {format "%d %s" $number [regsub {_ASAP7_75t_R$} $name ""]}]
puts [format "spares: %d cells, %.1f um2 (%s)" [llength $added] $area [join $types ", "]]
if {$area > $::env(SPARE_AREA_CAP)} {
  error [format "spare cells take %.1f um2, above SPARE_AREA_CAP of %s um2" $area $::env(SPARE_AREA_CAP)]
}

# legalization moves
set moved 0
set farthest 0.0
dict for {name location} $start_location {
  if {[string match u_tap.u_revision.* $name]} continue
  lassign [[$block findInst $name] getLocation] x y
  set shift [expr {(abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / double($dbu)}]
  if {$shift > 0} {
    incr moved
    set farthest [expr {max($farthest, $shift)}]
  }
}
puts [format "spares: legalization moved %d placed cells, the farthest %.2f um" $moved $farthest]

# Distances from each point to the nearest target, Manhattan and Euclidean,
# found through bins of 10 um.
proc nearest_distances {points targets} {
  set size 10.0
  set bins [dict create]
  foreach {x y} $targets {
    dict lappend bins [expr {int($x / $size)}],[expr {int($y / $size)}] $x $y
  }
  set manhattan {}
  set euclidean {}
  foreach {x y} $points {
    set column [expr {int($x / $size)}]
    set row [expr {int($y / $size)}]
    set best_manhattan Inf
    set best_euclidean Inf
    for {set ring 0} {($ring - 1) * $size <= $best_manhattan} {incr ring} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} continue
          set key [expr {$column + $dx}],[expr {$row + $dy}]
          if {![dict exists $bins $key]} continue
          foreach {tx ty} [dict get $bins $key] {
            set ex [expr {abs($tx - $x)}]
            set ey [expr {abs($ty - $y)}]
            set best_manhattan [expr {min($best_manhattan, $ex + $ey)}]
            set best_euclidean [expr {min($best_euclidean, hypot($ex, $ey))}]
          }
        }
      }
    }
    lappend manhattan $best_manhattan
    lappend euclidean $best_euclidean
  }
  return [list $manhattan $euclidean]
}

# largest, 95th percentile and mean
proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set p95 [lindex $sorted [expr {int(ceil(0.95 * $count)) - 1}]]
  return [list [lindex $sorted end] $p95 [expr {[tcl::mathop::+ {*}$sorted] / $count}]]
}

# report
lassign [placed_centres] all_cells control_cells
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set overlap_x [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set overlap_y [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$overlap_x > 0 && $overlap_y > 0} {
    set core_area [expr {$core_area - $overlap_x * $overlap_y / double($dbu * $dbu)}]
  }
}

set report [open $::env(RESULTS_DIR)/spares.txt w]
puts $report "# spare cells: name, master, centre x and y (um)"
set positions [dict create]
foreach inst $added {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $report [format "%-22s %-26s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
  if {[regexp {^spare_\d+_([a-z0-9]+?)(_\d)?$} [$inst getName] -> kind]} {
    dict lappend positions $kind $x $y
  }
}
puts $report "\n# count by master"
dict for {name number} $by_master {
  puts $report [format "%-26s %4d %8.3f um2" $name $number [expr {$number * [dict get $master_area $name]}]]
}
puts $report [format "\narea %.2f um2 in %d cells, %.3f%% of the core area of %.1f um2 (core less the keep-out)" \
  $area [llength $added] [expr {100.0 * $area / $core_area}] $core_area]

# cluster spans after legalization
set span 0.0
set spare_index 0
foreach {cx cy} $centres {
  foreach inst $added {
    if {![string match spare_${spare_index}_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set span [expr {max($span, abs($x - $cx) + abs($y - $cy))}]
  }
  incr spare_index
}
puts $report [format "\nevery cluster cell lies within %.2f um (Manhattan) of its cluster's centre" $span]
puts "spares: cluster cells lie within [format %.2f $span] um of their centres"
puts $report "\n# distance (um) from every control cell, and from every standard cell, to the"
puts $report "# nearest spare of each kind in the clusters; Manhattan is what a route sees"
puts $report [format "%-6s %-8s %7s %7s %7s   %7s %7s %7s" kind from "max" p95 mean "max" p95 mean]
puts $report [format "%-6s %-8s %23s   %23s" "" "" "Manhattan" "Euclidean"]
set summary {}
foreach kind {inv nand2 nor2 aoi22 oai22 xor2 buf tiehi tielo flop} {
  foreach group {control all} points [list $control_cells $all_cells] {
    lassign [nearest_distances $points [dict get $positions $kind]] manhattan euclidean
    set figures [concat [spread $manhattan] [spread $euclidean]]
    puts $report [format "%-6s %-8s %7.2f %7.2f %7.2f   %7.2f %7.2f %7.2f" $kind $group {*}$figures]
    dict lappend summary $group [lindex $figures 0] [lindex $figures 1]
  }
}
close $report

foreach group {control all} label {"control cells" "all standard cells"} {
  set largest [lmap {worst p95} [dict get $summary $group] {set worst}]
  set typical [lmap {worst p95} [dict get $summary $group] {set p95}]
  puts [format "spares: %s to the nearest spare of each kind, Manhattan: largest %.1f to %.1f um, 95th percentile %.1f to %.1f um" \
    $label [tcl::mathfunc::min {*}$largest] [tcl::mathfunc::max {*}$largest] \
    [tcl::mathfunc::min {*}$typical] [tcl::mathfunc::max {*}$typical]]
}

check_constraints

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 4_spares
write_verilog $::env(RESULTS_DIR)/4_spares.v
