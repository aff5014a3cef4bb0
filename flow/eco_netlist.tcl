# ECO netlist edits on the routed layout, read from its DEF
source flow/load.tcl
read_libraries
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

# Each edit names its cells and nets, and a new cell starts on the cell that
# it replaces or serves, for the placement step to legalize.
set touched {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line action name arg1 arg2
  switch $action {
    add {
      set near [$block findInst $arg2]
      if {$near eq "NULL"} {
        error "eco: no instance $arg2 to place $name at"
      }
      make_instance $name $arg1
      set inst [$block findInst $name]
      $inst setOrient [$near getOrient]
      $inst setLocation {*}[$near getLocation]
      $inst setPlacementStatus PLACED
    }
    net {
      make_net $name
    }
    connect {
      set iterm [[$block findInst $name] findITerm $arg1]
      lappend touched $arg2
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
        disconnect_pin [[$iterm getNet] getName] $name/$arg1
      }
      if {![connect_pin $arg2 $name/$arg1]} {
        error "eco: cannot connect $name/$arg1 to $arg2"
      }
    }
    remove {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name to remove"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          lappend touched [[$iterm getNet] getName]
        }
      }
      delete_instance $name
    }
    default {
      error "eco: unknown edit $line"
    }
  }
}
close $edits

# every net of the edits driven once and loaded
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  puts "eco: net $name, $drivers driver, $loads loads"
  if {$drivers != 1 || $loads == 0} {
    error "eco: net $name is left with $drivers drivers and $loads loads"
  }
}

save_stage 1_netlist
