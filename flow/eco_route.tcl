# Routing of the nets that an ECO changed, every other net's wiring held
source flow/load.tcl
read_libraries
read_def $::env(ECO_PLACED_DEF)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# nets to route
set file [open $::env(ECO_ROUTE_NETS)]
set names [lsearch -all -inline -not -exact [split [read $file] \n] ""]
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of $::env(ECO_ROUTE_NETS) is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set routed($name) $net
}

# Every shape as one line: layer and rectangle, or via and its box. A via of
# the design is read with getVia from a wire, with getBlockVia from a special one.
proc shape_line {shape design_via} {
  if {![$shape isVia]} {
    return "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $design_via]
  }
  return "[$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}

# held nets as special wiring
# The router moves the regular wiring of neighbours to make way, and it stalls
# on wiring marked fixed. Special wiring it leaves alone as an obstacle, so each
# held net becomes special with its wire copied shape by shape. The copies take
# the shapes as the database has them, with wire ends extended, patches and
# non-default widths already applied.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [info exists routed($name)]} {
    continue
  }
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set lines {}
  $itr begin $wire
  while {[$itr next $shape]} {
    lappend lines [shape_line $shape getVia]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      odb::dbSBox_create $swire $via $origin_x $origin_y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  set held($name) [lsort $lines]
  incr shapes [llength $lines]
}
puts "held nets [array size held], shapes $shapes; nets to route [llength $names]"

# routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route
set drc_report [file rootname $::env(ECO_SCRATCH_DEF)]_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# checks
foreach name $names {
  if {[$routed($name) getWire] eq "NULL"} {
    error "net $name has no wiring after routing"
  }
}
set faults [check_wiring]
if {$faults != 0} {
  error "$faults open wiring faults after routing"
}
if {[file size $drc_report] != 0} {
  error "routing left violations, see $drc_report"
}
set changed 0
foreach name [array names held] {
  set lines {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      lappend lines [shape_line $box getBlockVia]
    }
  }
  if {[lsort $lines] ne $held($name)} {
    puts "held net $name: [llength $held($name)] shapes before routing, [llength $lines] after"
    incr changed
  }
}
if {$changed != 0} {
  error "$changed held nets changed their shapes"
}
puts "routed nets [llength $names], held nets unchanged [array size held]"

write_def $::env(ECO_SCRATCH_DEF)
