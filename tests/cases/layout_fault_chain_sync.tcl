# The BIST start synchronizer's first stage swapped with the last flop of its chain
# expect: ^FAIL  no chain ends on a synchronizer's first stage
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

foreach inst [$block getInsts] {
  if {[string match u_mbist*u_start_sync.stage1_q* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set first_stage $inst
  }
}
set last $first_stage
while {[set next [next_flop [[$last findITerm QN] getNet]]] ne ""} {
  set last $next
}

# Swapping both scan nets also works when the two flops are neighbours.
set stage_si [[$first_stage findITerm SI] getNet]
set stage_qn [[$first_stage findITerm QN] getNet]
set last_si [[$last findITerm SI] getNet]
set last_qn [[$last findITerm QN] getNet]
foreach pin {SI QN} {
  [$first_stage findITerm $pin] disconnect
  [$last findITerm $pin] disconnect
}
[$first_stage findITerm SI] connect $last_si
[$first_stage findITerm QN] connect $last_qn
[$last findITerm SI] connect $stage_si
[$last findITerm QN] connect $stage_qn
