# ECO placement: the new cells are legalized around the others, which stay
source flow/load.tcl
read_libraries
read_db $::env(RESULTS_DIR)/1_netlist.odb
set block [ord::get_db_block]

set added {}
foreach line [split [read [open $::env(ECO_EDITS)]] \n] {
  if {[lindex $line 0] eq "add"} {
    lappend added [lindex $line 1]
  }
}

# Fill comes back in the final step. Every other cell is locked, so that only
# the new ones move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst [$inst getLocation]
  }
}
detailed_placement
foreach {inst location} $locked {
  if {[$inst getLocation] ne $location} {
    error "eco: [$inst getName] moved from $location"
  }
  $inst setPlacementStatus PLACED
}
foreach name $added {
  set inst [$block findInst $name]
  puts "eco: $name [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
}
check_placement

# The nets of the edits lose their wiring, to be routed again on their own.
foreach name [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

save_stage 2_place
