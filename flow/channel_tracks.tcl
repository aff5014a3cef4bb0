# Tracks used across each staging pair's channel, 1 um inside its top and
# bottom and at its middle, from the global route's guides
source flow/load.tcl
read_libraries
read_db $::env(CHANNEL_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# a pair's channel lies between the east edge of its west macro and the
# west edge of its east macro
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "no macro matching $pattern"
}

set out [open $::env(CHANNEL_OUT) w]
foreach pair {spill fill} {
  set west [macro_box "${pair}.*stage0"]
  set east [macro_box "${pair}.*stage1"]
  set left [$west xMax]
  set right [$east xMin]
  set span [expr {($right - $left) / double($dbu)}]
  set lines [list top [expr {[$west yMax] - 1000}] middle [expr {([$west yMin] + [$west yMax]) / 2}] \
    bottom [expr {[$west yMin] + 1000}]]
  foreach {where middle} $lines {

  # guides that cross the channel's middle line on each vertical layer
  set used [dict create M3 0 M5 0 M7 0]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set seen {}
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {![dict exists $used $layer] || $layer in $seen} continue
      set box [$guide getBox]
      if {[$box yMin] < $middle && [$box yMax] > $middle && [$box xMax] > $left && [$box xMin] < $right} {
        dict incr used $layer
        lappend seen $layer
      }
    }
  }

  # tracks on each layer within the channel, less those that a strap covers
  foreach layer {M3 M5 M7} {
    set straps {}
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne $layer} continue
          if {[$sbox yMin] < $middle && [$sbox yMax] > $middle} {
            lappend straps [list [$sbox xMin] [$sbox xMax]]
          }
        }
      }
    }
    set pitch [[$tech findLayer $layer] getPitch]
    set tracks 0
    set covered 0
    foreach x [[$block findTrackGrid [$tech findLayer $layer]] getGridX] {
      if {$x <= $left || $x >= $right} continue
      incr tracks
      foreach strap $straps {
        if {$x > [lindex $strap 0] - $pitch && $x < [lindex $strap 1] + $pitch} {
          incr covered
          break
        }
      }
    }
    puts $out [format "%s %s %s %.2f %d %d %d" $pair $where $layer $span [dict get $used $layer] $tracks $covered]
  }
  }
}
close $out
puts "channel tracks: written to $::env(CHANNEL_OUT)"
