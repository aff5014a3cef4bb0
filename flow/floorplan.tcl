# Floorplan of tss: outline, macros, keep-out, taps and pins
source flow/load.tcl
load_stage $::env(SYNTH_NETLIST)
check_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline
# The core less the keep-out must hold the grown cell area and the macros at the
# target utilization. H = 1.25 W, and the core sits CORE_MARGIN inside the die.
# The growth counts from the scan netlist, so each flop is taken at the size of
# its scan twin.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin $::env(CORE_MARGIN)
set keepout $::env(KEEPOUT_SIZE)
set aspect $::env(ASPECT_RATIO)
set needed [expr {($cell_area * $::env(CELL_GROWTH) + $macro_area) / $::env(TARGET_UTILIZATION)}]
set width 100.0
while {($width - 2 * $margin) * ($aspect * $width - 2 * $margin) - pow($keepout - $margin, 2) < $needed} {
  set width [expr {$width + 0.1}]
}

# The macro stack sets a floor on the height: two bitmap rows under two staging
# rows, with the halo gaps placed below and one halo clear of the core's top.
set stack [expr {2 * 42.0 + 2 * 46.8 + 8 * $::env(MACRO_HALO) + 2 * $margin}]
if {$aspect * $width < $stack} {
  puts "outline: the macro stack sets the height"
  set width [expr {$stack / $aspect}]
}

# Die width on a multiple of 40 sites and height on whole rows
set width [expr {ceil($width / 2.16) * 2.16}]
set height [expr {round($aspect * $width / 0.27) * 0.27}]
puts [format "outline: scan cells %.0f um2 (x %.2f growth), macros %.0f um2, die %.2f x %.2f um" \
  $cell_area $::env(CELL_GROWTH) $macro_area $width $height]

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

# The kit's SRAMs have their pins on the west edge. MY turns them to the east.
set stage [[ord::get_db] findMaster fakeram7_64x256]
set bitmap [[ord::get_db] findMaster fakeram_256x64]
set queue [[ord::get_db] findMaster fakeram7_256x32]
set stage_width [expr {[$stage getWidth] / double($dbu)}]
set stage_height [expr {[$stage getHeight] / double($dbu)}]
set bitmap_width [expr {[$bitmap getWidth] / double($dbu)}]
set bitmap_height [expr {[$bitmap getHeight] / double($dbu)}]
set queue_width [expr {[$queue getWidth] / double($dbu)}]

# bitmap group, south-east
# Two columns with their pin edges facing a channel, flush with the south core edge.
set bitmap_east [expr {$width - $margin - $::env(AXI_BAND)}]
set bitmap_west [expr {$bitmap_east - 2 * $bitmap_width - $::env(BITMAP_CHANNEL)}]
set bitmap_row2 [expr {$margin + $bitmap_height + 2 * $::env(MACRO_HALO)}]
place_macro -macro_name [find_macro fakeram_256x64 {bitmap\D*0}] -location [list $bitmap_west $margin] -orientation MY
place_macro -macro_name [find_macro fakeram_256x64 {bitmap\D*1}] -location [list [expr {$bitmap_east - $bitmap_width}] $margin] -orientation R0
place_macro -macro_name [find_macro fakeram_256x64 {bitmap\D*2}] -location [list $bitmap_west $bitmap_row2] -orientation MY
place_macro -macro_name [find_macro fakeram_256x64 {bitmap\D*3}] -location [list [expr {$bitmap_east - $bitmap_width}] $bitmap_row2] -orientation R0

# prefetch queue, beside the scheduler west of the bitmap group, pins west
set queue_x [expr {$bitmap_west - 4 * $::env(MACRO_HALO) - $queue_width}]
place_macro -macro_name [find_macro fakeram7_256x32 {queue\D*0}] -location [list $queue_x $margin] -orientation R0
place_macro -macro_name [find_macro fakeram7_256x32 {queue\D*1}] -location [list $queue_x $bitmap_row2] -orientation R0

# staging array, upper middle
# Fill pair in the lower row, spill pair in the upper row, west column mirrored
# so all four pin edges face the central channel.
set stage_west [expr {$width / 2 - $::env(STAGE_CHANNEL) / 2 - $stage_width}]
set stage_east [expr {$width / 2 + $::env(STAGE_CHANNEL) / 2}]
set stage_row1 [expr {$bitmap_row2 + $bitmap_height + 3 * $::env(MACRO_HALO)}]
set stage_row2 [expr {$stage_row1 + $stage_height + 2 * $::env(MACRO_HALO)}]
place_macro -macro_name [find_macro fakeram7_64x256 {fill.*stage0}] -location [list $stage_west $stage_row1] -orientation MY
place_macro -macro_name [find_macro fakeram7_64x256 {fill.*stage1}] -location [list $stage_east $stage_row1] -orientation R0
place_macro -macro_name [find_macro fakeram7_64x256 {spill.*stage0}] -location [list $stage_west $stage_row2] -orientation MY
place_macro -macro_name [find_macro fakeram7_64x256 {spill.*stage1}] -location [list $stage_east $stage_row2] -orientation R0

# macro legality
# Every macro must be placed, fixed, inside the core, clear of the keep-out and
# of every other macro's halo.
set keepout_box [list [expr {$width - $keepout}] [expr {$height - $keepout}] $width $height]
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
  set ko_x [expr {round([lindex $keepout_box 0] * $dbu)}]
  set ko_y [expr {round([lindex $keepout_box 1] * $dbu)}]
  if {[$box xMax] > $ko_x && [$box yMax] > $ko_y} {
    error "macro [$inst getName] reaches into the keep-out"
  }
  lappend macros $inst
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] + $halo && [$b xMin] < [$a xMax] + $halo && [$a yMin] < [$b yMax] + $halo && [$b yMin] < [$a yMax] + $halo} {
      error "macros [$first getName] and [$second getName] are closer than their halos"
    }
  }
}
if {[llength $macros] != 10} {
  error "expected ten macros, found [llength $macros]"
}

# keep-out for the process monitor
# No cells: a placement blockage, and the rows under it are cut. No routing on
# M1 to M7: an obstruction on each layer. M8 and M9 stay free for the grid.
set ko [lmap value $keepout_box {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$ko
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$ko
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $ko 1]} continue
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
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# pins
# Tile-buffer port west and AXI east on M4 and M6, the rest south on M5 and M7.
# The AXI pins stop below the keep-out, and the TAP takes the south-west corner.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ports [get_ports *]
set_io_pin_constraint -pin_names [get_ports tb_*] -region left:*
set axi_top [expr {$height - $keepout - 2}]
set_io_pin_constraint -pin_names [get_ports m_axi_*] -region right:0-$axi_top
set_io_pin_constraint -pin_names [get_ports {tck tms tdi tdo trst_n}] -region bottom:0-24
set centre [expr {$width / 2}]
set_io_pin_constraint -pin_names [get_ports {cmd_* test_mode scan_en}] \
  -region bottom:30-[expr {$width - 10}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 1.0}] 0] -force_to_die_boundary

# Chains are stitched in 16 strips of equal flop count from west to east, each
# ending at the south edge, so the scan pins of chain k sit at the foot of strip k,
# east of the TAP corner.
for {set chain 0} {$chain < 16} {incr chain} {
  set x [expr {30.0 + ($chain + 0.5) * ($width - 40.0) / 16}]
  place_pin -pin_name "scan_out\[$chain\]" -layer M7 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "scan_in\[$chain\]" -layer M7 -location [list [expr {$x + 1.0}] 0] -force_to_die_boundary
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude bottom:[expr {$centre - 3}]-[expr {$centre + 3}]

save_stage 1_floorplan
