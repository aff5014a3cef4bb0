# Metal-only edits on spare cells: pins move between nets, no cell changes
source flow/load.tcl
read_libraries
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# A bus bit's net is named in the DEF with its brackets escaped, as the
# database keeps it, while the edits name it plainly.
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc pin_of {block instance pin} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "edit names instance $instance, which is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit names pin $instance/$pin, which [[$inst getMaster] getName] does not have"
  }
  return $iterm
}

# edits
set file [open $::env(ECO_EDITS)]
set edits [split [read $file] \n]
close $file
set counts [dict create create 0 connect 0 disconnect 0]
foreach line $edits {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line " "]
  set action [lindex $fields 0]
  switch $action {
    create {
      set name [lindex $fields 1]
      if {[find_net $block $name] ne "NULL"} {
        error "net $name exists already"
      }
      odb::dbNet_create $block $name
    }
    connect {
      lassign $fields action instance pin name
      set iterm [pin_of $block $instance $pin]
      set net [find_net $block $name]
      if {$net eq "NULL"} {
        error "net $name is not in the layout"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    disconnect {
      lassign $fields action instance pin
      [pin_of $block $instance $pin] disconnect
    }
    default {
      error "edit not understood: $line"
    }
  }
  dict incr counts $action
}
puts "eco edits: [dict get $counts create] nets created, [dict get $counts connect] pins connected,\
  [dict get $counts disconnect] pins disconnected"

# Every net whose pins changed loses its wiring, and is routed again alone.
set file [open $::env(ECO_NETS)]
set names [lsearch -all -inline -not -exact [split [read $file] \n] ""]
close $file
set destroyed 0
set routed {}
foreach name $names {
  set net [find_net $block $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the layout"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  # A net left with its driver alone keeps no wiring.
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed [$net getName]
  } else {
    puts "eco net $name is left without loads and keeps no wiring"
  }
}
puts "eco nets: [llength $names] changed, wiring destroyed on $destroyed, [llength $routed] to route"
set file [open $::env(ECO_ROUTE_NETS) w]
puts $file [join $routed \n]
close $file

if {[llength [$block getInsts]] != $cells_before} {
  error "the edits changed the cell count from $cells_before to [llength [$block getInsts]]"
}

write_def $::env(ECO_EDITED_DEF)
write_verilog $::env(ECO_EDITED_NETLIST)

# The logic comparison is in functional mode, so its copy has no scan_out ports.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(ECO_FUNCTIONAL_NETLIST)
