# Metal-only rehearsal on revision B's final layout: version 1 to 2
source flow/load.tcl
read_libraries
read_def $::env(REHEARSAL_START_DEF)
set block [ord::get_db_block]

# revision cells
# Version 2 takes bit 28 from the tie-low cell and bit 29 from the tie-high
# cell. Each bit's loads move to the net of the cell beside its present driver.
set moves {
  28 u_rev0_hi H u_rev0_lo L
  29 u_rev1_lo L u_rev1_hi H
}
set routed {}
foreach {bit from from_pin to to_pin} $moves {
  set old_cell [$block findInst u_tap.u_revision.$from]
  set new_cell [$block findInst u_tap.u_revision.$to]
  if {$old_cell eq "NULL" || $new_cell eq "NULL"} {
    error "bit $bit: revision cell $from or $to is not in the layout"
  }
  set old_net [[$old_cell findITerm $from_pin] getNet]
  set new_net [[$new_cell findITerm $to_pin] getNet]
  if {$old_net eq "NULL" || $new_net eq "NULL"} {
    error "bit $bit: $from/$from_pin or $to/$to_pin has no net"
  }
  if {[llength [$new_net getITerms]] != 1 || [llength [$new_net getBTerms]] != 0} {
    error "bit $bit: [$new_net getName] of $to already has loads"
  }

  set loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm getInst] eq $old_cell} {
      continue
    }
    $iterm disconnect
    $iterm connect $new_net
    incr loads
    puts "moved load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
      bit $bit from [$old_net getName] ($from) to [$new_net getName] ($to)"
  }
  if {$loads == 0} {
    error "bit $bit: [$old_net getName] of $from has no load to move"
  }

  # Both nets lose their wiring. The unloaded one keeps none, and the router
  # takes the other alone.
  foreach net [list $old_net $new_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "wiring destroyed on [$net getName]"
  }
  lappend routed [$new_net getName]
}

# Routing changes no connection, so the netlist is final here.
write_def $::env(REHEARSAL_MOVED_DEF)
write_verilog $::env(REHEARSAL_NETLIST)
set file [open $::env(REHEARSAL_NETS) w]
puts $file [join $routed \n]
close $file
