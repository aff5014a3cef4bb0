# Chain 3 starting at its 21st flop, so its first 20 are on no chain
# expect: ^FAIL  every scan flop on a chain
# expect: ^FAIL  16 chains within 2%
set block [ord::get_db_block]

# the scan flop whose SI a net reaches, across lockup latches and buffers
proc next_flop {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set further {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          return $inst
        }
        if {[$iterm isInputSignal] && [regexp {^(DLL|BUF|HB|INV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set frontier $further
  }
  return ""
}

set head [next_flop [[$block findBTerm "scan_in\[3\]"] getNet]]
set flop $head
for {set i 0} {$i < 20} {incr i} {
  set flop [next_flop [[$flop findITerm QN] getNet]]
}

set head_net [[$head findITerm SI] getNet]
[$head findITerm SI] disconnect
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $head_net
