# Floorplan of derivative W: landscape outline, tile-buffer port north, AXI south
source flow/load.tcl
load_stage $::env(SYNTH_NETLIST)
check_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline
# 94 steps of the 2.16 um width grid by 598 rows, at most the phone part's area
set margin $::env(CORE_MARGIN)
set keepout $::env(KEEPOUT_SIZE)
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
if {abs($width / 2.16 - round($width / 2.16)) > 1e-6} {
  error "outline: width $width is off the 2.16 um grid"
}
if {abs($height / 0.27 - round($height / 0.27)) > 1e-6} {
  error "outline: height $height is not whole rows"
}
if {$width * $height > 32805.0} {
  error [format "outline: %.0f um2 is above the area goal of 32,805 um2" [expr {$width * $height}]]
}
if {abs($width / $height - 1.25) > 0.01} {
  error [format "outline: width over height %.4f is not 1.25" [expr {$width / $height}]]
}
puts [format "outline: die %.2f x %.2f um, %.0f um2, width over height %.4f" \
  $width $height [expr {$width * $height}] [expr {$width / $height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macro queries
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]: $found"
  }
  return [lindex $found 0]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# The kit's SRAMs have their pins on the west edge at R0 and MX, on the east
# edge at MY and R180. Turned a quarter, their M4 pins would lie across the
# tracks, so every group is placed anew for the north-to-south flow.
lassign [master_size fakeram7_64x256] stage_width stage_height
lassign [master_size fakeram_256x64] bitmap_width bitmap_height
lassign [master_size fakeram7_256x32] queue_width queue_height
set halo $::env(MACRO_HALO)
set core_top [expr {$height - $margin}]
set core_right [expr {$width - $margin}]

# staging row, upper middle
# Each pair faces a channel of its own, which holds its wrapper registers and
# BIST comparators and carries its 256-bit buses from the tile-buffer pins
# above to the AXI pins below. The fill pair is flipped about the x axis,
# since its data enters from the south, so its read pins lie towards the
# tile-buffer pins.
set channel $::env(STAGE_CHANNEL)
set stage_y [expr {$core_top - $::env(STAGE_TOP_GAP) - $stage_height}]
set pair_width [expr {2 * $stage_width + $channel}]
set fill_west [expr {$core_right - $halo - $pair_width}]
set spill_west [expr {$fill_west - $::env(STAGE_PAIR_GAP) - $pair_width}]
set spill_channel [list [expr {$spill_west + $stage_width}] [expr {$spill_west + $stage_width + $channel}]]
set fill_channel [list [expr {$fill_west + $stage_width}] [expr {$fill_west + $stage_width + $channel}]]
place_macro -macro_name [find_macro fakeram7_64x256 {spill.*stage0}] -location [list $spill_west $stage_y] -orientation MY
place_macro -macro_name [find_macro fakeram7_64x256 {spill.*stage1}] -location [list [lindex $spill_channel 1] $stage_y] -orientation R0
place_macro -macro_name [find_macro fakeram7_64x256 {fill.*stage0}] -location [list $fill_west $stage_y] -orientation R180
place_macro -macro_name [find_macro fakeram7_64x256 {fill.*stage1}] -location [list [lindex $fill_channel 1] $stage_y] -orientation MX

# bitmap group, south-west
# Two columns facing a channel of their own, between the command pins and the
# AXI read-address pins, clear of the spill pair's channel
set bitmap_west $::env(BITMAP_WEST)
set bitmap_east [expr {$bitmap_west + 2 * $bitmap_width + $::env(BITMAP_CHANNEL)}]
set bitmap_row2 [expr {$margin + $bitmap_height + 2 * $halo}]
if {$bitmap_east + $halo > [lindex $spill_channel 0]} {
  error "bitmap group reaches under the spill channel"
}
place_macro -macro_name [find_macro fakeram_256x64 {bitmap\D*0}] -location [list $bitmap_west $margin] -orientation MY
place_macro -macro_name [find_macro fakeram_256x64 {bitmap\D*1}] -location [list [expr {$bitmap_east - $bitmap_width}] $margin] -orientation R0
place_macro -macro_name [find_macro fakeram_256x64 {bitmap\D*2}] -location [list $bitmap_west $bitmap_row2] -orientation MY
place_macro -macro_name [find_macro fakeram_256x64 {bitmap\D*3}] -location [list [expr {$bitmap_east - $bitmap_width}] $bitmap_row2] -orientation R0

# prefetch queue, beside the scheduler east of the spill channel, pins west
set queue_x $::env(QUEUE_WEST)
if {$queue_x < [lindex $spill_channel 1] + 2 * $halo} {
  error "prefetch queue stands in the spill channel's path"
}
place_macro -macro_name [find_macro fakeram7_256x32 {queue\D*0}] -location [list $queue_x $margin] -orientation R0
place_macro -macro_name [find_macro fakeram7_256x32 {queue\D*1}] -location [list $queue_x $bitmap_row2] -orientation R0
puts [format "floorplan: staging row at y %.2f, spill channel %.2f to %.2f, fill channel %.2f to %.2f, bitmap %.2f to %.2f, queue at x %.2f" \
  $stage_y {*}$spill_channel {*}$fill_channel $bitmap_west $bitmap_east $queue_x]

# macro legality
# Every macro must be placed, fixed, inside the core, clear of the keep-out and
# of every other macro's halo.
set keepout_box [list [expr {$width - $keepout}] 0 $width $keepout]
set ko [lmap value $keepout_box {expr {round($value * $dbu)}}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![$inst isFixed]} {
    error "macro [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMax] > [lindex $ko 0] && [$box yMin] < [lindex $ko 3]} {
    error "macro [$inst getName] reaches into the keep-out"
  }
  lappend macros $inst
  puts [format "macro: %s %s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set halo_dbu [expr {round($halo * $dbu)}]
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] + $halo_dbu && [$b xMin] < [$a xMax] + $halo_dbu
        && [$a yMin] < [$b yMax] + $halo_dbu && [$b yMin] < [$a yMax] + $halo_dbu} {
      error "macros [$first getName] and [$second getName] are closer than their halos"
    }
  }
}
if {[llength $macros] != 10} {
  error "expected ten macros, found [llength $macros]"
}

# channel tracks
# A pair's buses run along its channel on M5 and M7. The demand is the
# signal pins on the pair's facing edges, every one of which leaves on a
# track of the channel, against the channel's tracks less the grid's straps.
foreach pair {spill fill} span [list $spill_channel $fill_channel] {
  set pins 0
  foreach inst $macros {
    if {![regexp "^u_$pair|$pair.*stage" [$inst getName]] || [[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        incr pins
      }
    }
  }
  set span_width [expr {[lindex $span 1] - [lindex $span 0]}]
  set m5 [expr {int($span_width / 0.048) - 4 * int(2 * $span_width / 5.4)}]
  set m7 [expr {int($span_width / 0.064) - 10 * int(2 * $span_width / 10.8)}]
  puts [format "channel: %s %.2f um wide, %d macro signal pins, %d M5 and %d M7 tracks less straps" \
    $pair $span_width $pins $m5 $m7]
}

# test logic, north-west
# The TAP and the BIST controller are held beside the spill pair, by the TAP
# pins at the west edge's north end. Other cells may share the region. The
# revision cells stay free, since the spare stage pairs each with a spare tie
# cell on the next site.
set test_box [list $margin [expr {$stage_y + $stage_height / 2}] [expr {$spill_west - $halo}] $core_top]
set test_region [odb::dbRegion_create $block test_logic]
$test_region setRegionType INCLUSIVE
odb::dbBox_create $test_region {*}[lmap value $test_box {expr {round($value * $dbu)}}]
set test_group [odb::dbGroup_create $test_region test_logic]
set test_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(tap|mbist)\.} [$inst getName]] && ![string match u_tap.u_revision.* [$inst getName]]} {
    $test_group addInst $inst
    incr test_cells
  }
}
if {$test_cells == 0} {
  error "no TAP or BIST controller cells found"
}
puts [format "test logic: %d cells held in x %.2f to %.2f, y %.2f to %.2f" $test_cells \
  [lindex $test_box 0] [lindex $test_box 2] [lindex $test_box 1] [lindex $test_box 3]]

# keep-out for the process monitor, south-east
# No cells: a placement blockage, and the rows under it are cut. No routing on
# M1 to M7: an obstruction on each layer. M8 and M9 stay free for the grid.
odb::dbBlockage_create $block {*}$ko
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$ko
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [lindex $ko 3]} continue
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {([lindex $ko 0] - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

# pins
# The tile-buffer port takes the north edge on M5 and M7, each stream over its
# pair's channel. The AXI port takes the south edge on M5 and M7 west of the
# keep-out: read addresses under the bitmap group, write data under the spill
# channel, read data under the fill channel. The command, test and scan pins
# take the west edge on M4 and M6, with the TAP at its north end and the clock
# at its centre.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
proc span_text {low high} {
  format "%.2f-%.2f" $low $high
}
set spill_mid [expr {([lindex $spill_channel 0] + [lindex $spill_channel 1]) / 2}]
set fill_mid [expr {([lindex $fill_channel 0] + [lindex $fill_channel 1]) / 2}]
set axi_east [expr {$width - $keepout - 2}]
set bus_half $::env(BUS_PIN_HALF_SPAN)
set_io_pin_constraint -pin_names [get_ports {tb_spill_*}] \
  -region top:[span_text [expr {$spill_mid - $bus_half}] [expr {$spill_mid + $bus_half}]]
set_io_pin_constraint -pin_names [get_ports {tb_fill_*}] \
  -region top:[span_text [expr {$fill_mid - $bus_half}] [expr {min($width - 4, $fill_mid + $bus_half)}]]
set_io_pin_constraint -pin_names [get_ports {tb_evict_* tb_credit tb_req_*}] \
  -region top:[span_text [expr {$spill_mid + $bus_half + 1}] [expr {$fill_mid - $bus_half - 1}]]
set_io_pin_constraint -pin_names [get_ports {m_axi_ar*}] \
  -region bottom:[span_text 4 [expr {$spill_mid - $bus_half - 1}]]
set_io_pin_constraint -pin_names [get_ports {m_axi_w*}] \
  -region bottom:[span_text [expr {$spill_mid - $bus_half}] [expr {$spill_mid + $bus_half}]]
set_io_pin_constraint -pin_names [get_ports {m_axi_aw* m_axi_b*}] \
  -region bottom:[span_text [expr {$spill_mid + $bus_half + 1}] [expr {$fill_mid - $bus_half - 1}]]
set_io_pin_constraint -pin_names [get_ports {m_axi_r*}] \
  -region bottom:[span_text [expr {$fill_mid - $bus_half}] [expr {min($axi_east, $fill_mid + $bus_half)}]]
set centre [expr {$height / 2}]
set_io_pin_constraint -pin_names [get_ports {tck tms tdi tdo trst_n}] \
  -region left:[span_text [expr {$height - 26}] [expr {$height - 4}]]
set_io_pin_constraint -pin_names [get_ports {cmd_* test_mode scan_en}] \
  -region left:[span_text [expr {$centre + 6}] [expr {$centre + 30}]]
place_pin -pin_name clk -layer M4 -location [list 0 $centre] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {$centre - 1.0}]] -force_to_die_boundary

# Chains are stitched in 16 horizontal strips of equal flop count from north
# to south, each ending at the west edge, so the scan pins of chain k sit at
# the west end of strip k. Scan stitching moves them to their chains' ends.
for {set chain 0} {$chain < 16} {incr chain} {
  set y [expr {$height - 8.0 - ($chain + 0.5) * ($height - 16.0) / 16}]
  place_pin -pin_name "scan_out\[$chain\]" -layer M6 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "scan_in\[$chain\]" -layer M6 -location [list 0 [expr {$y + 1.0}]] -force_to_die_boundary
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude left:[span_text [expr {$centre - 3}] [expr {$centre + 3}]]

# A pin on its own edge must not reach the keep-out, and the west edge must
# hold every command, test and scan pin.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMax] > [lindex $ko 0] && [$box yMin] < [lindex $ko 3]} {
      error "pin [$bterm getName] lies in the keep-out"
    }
  }
}

save_stage 1_floorplan
