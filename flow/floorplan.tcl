# Floorplan of tss: outline, macros, keep-out, taps and pins
source flow/load.tcl
load_stage $::env(SYNTH_NETLIST)
check_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline
# The outline is frozen at the RTL freeze, on the floorplan's grid: the width a
# multiple of 40 sites and the height whole rows. It was derived from the first
# routed run for 53% utilization (Asabra-TSS specification, Cells, outline and
# utilization).
set margin $::env(CORE_MARGIN)
set keepout $::env(KEEPOUT_SIZE)
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
if {abs(fmod($width, 2.16)) > 1e-6 && abs(fmod($width, 2.16) - 2.16) > 1e-6} {
  error "outline: width $width is off the 2.16 um grid"
}
if {abs($height / 0.27 - round($height / 0.27)) > 1e-6} {
  error "outline: height $height is not whole rows"
}

# The macro stack sets a floor on the height: two bitmap rows under two staging
# rows, with the halo gaps placed below and one halo clear of the core's top.
set stack [expr {2 * 42.0 + 2 * 46.8 + 8 * $::env(MACRO_HALO) + 2 * $margin}]
if {$height < $stack} {
  error "outline: height $height is below the macro stack of $stack um"
}
puts [format "outline: die %.2f x %.2f um" $width $height]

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

# A speed grade must fit the sockets of the part that it replaces, so it takes
# every signal pin, box and layer, from that part's final DEF.
if {[info exists ::env(REFERENCE_PINS)]} {
  source $::env(REFERENCE_PINS)
  set block [ord::get_db_block]
  if {$reference_dbu != [$block getDefUnits]} {
    error "reference pins in $reference_dbu units a micron, the block in [$block getDefUnits]"
  }
  foreach pin $reference_pins {
    lassign $pin name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "reference pin $name is no port of [$block getName]"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals != [llength $reference_pins]} {
    error "the reference has [llength $reference_pins] signal pins, the block $signals ports"
  }
  puts "reference pins: all $signals signal pins placed as in the reference"
}

save_stage 1_floorplan
