# Clock lead of every SRAM over its input registers on the routed layout, at FF

set failures 0

proc cannot_run {text} {
  puts "FAIL  $text"
  puts "SRAM clock lead: cannot run"
  exit 1
}

proc result {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# inputs
foreach name {LEAD_LAYOUT LEAD_SPEF LEAD_SDC LEAD_LIBS MACRO_CLOCK_LEAD} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    cannot_run "$name is given"
  }
}
foreach path [concat $::env(LEAD_LAYOUT) $::env(LEAD_SPEF) $::env(LEAD_SDC) $::env(LEAD_LIBS)] {
  if {![file readable $path]} {
    cannot_run "$path is readable"
  }
}
set minimum_lead $::env(MACRO_CLOCK_LEAD)

foreach lib $::env(LEAD_LIBS) {
  read_liberty $lib
}
read_db $::env(LEAD_LAYOUT)
set block [ord::get_db_block]

# a known fault from tests/cases, for the check's own failing runs
if {[info exists ::env(LEAD_EDIT)] && $::env(LEAD_EDIT) ne ""} {
  source $::env(LEAD_EDIT)
}

read_spef $::env(LEAD_SPEF)

# Port delays count from the mean port-register arrival once the tree is
# built, as in sign-off. Only the clocks and the mode pins matter here.
set ::clock_tree_built 1
read_sdc $::env(LEAD_SDC)
set_propagated_clock [get_clocks clk]

# SRAMs
# Every block master in the layout is an SRAM, and each needs its Liberty
# view for the clock pin's load.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [$inst getName] $inst
  }
}
if {[dict size $srams] != 10} {
  cannot_run "ten SRAMs in the layout ([dict size $srams] found)"
}
dict for {name sram} $srams {
  set master [[$sram getMaster] getName]
  if {[get_property [get_cells $name] liberty_cell] eq "NULL"} {
    cannot_run "a Liberty view of $master for $name"
  }
  if {[$sram findITerm clk] eq "NULL" || [[$sram findITerm clk] getNet] eq "NULL"} {
    cannot_run "a connected clock pin on $name"
  }
}

# input registers
# An SRAM input is followed back through buffers, inverters and delay cells
# (one signal input, one output) to the register that launches it. The scan
# flops have QN only, so nearly every input passes one inverter.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc launching_register {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set inputs [signal_pins $inst INPUT]
    if {[llength $inputs] != 1 || [llength [signal_pins $inst OUTPUT]] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# clock arrivals
# A pin's arrival is the mean of its early and late rise arrivals, so the
# on-chip derate of the constraints cancels and the lead is the nominal skew,
# as the clock tree stage computes it. Hold with the derate is sign-off's.
proc arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    cannot_run "pin $pin_name in the timing network"
  }
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    cannot_run "clk reaches $pin_name"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e4 || abs($late) > 1e4} {
    cannot_run "a clock arrival at $pin_name (early '$early', late '$late')"
  }
  expr {($early + $late) / 2.0}
}

# parasitics on the clock paths
# Every net from the clk port to a measured pin must be annotated from the
# SPEF, since a net without parasitics would time as a bare pin load. Clock
# nets pass through buffers, inverters (input A) and clock gates (input CLK).
# The timer prints names without the layout's escapes.
proc plain {name} {
  string map {\\ ""} $name
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    if {$section eq "partially unannotated" && $count > 0} {
      result 0 "every SPEF net holds all its pins ($count drivers with pins missing)"
    }
    continue
  }
  if {$section eq "unannotated" && [string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}

set checked_nets {}
set bare_nets {}
proc check_clock_path {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::checked_nets [$net getName]]} {
      return
    }
    dict set ::checked_nets [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[dict exists $::unannotated [plain [$bterm getName]]]} {
          lappend ::bare_nets [$net getName]
        }
      }
      return
    }
    set inst [$driver getInst]
    if {[dict exists $::unannotated [plain [$inst getName]/[[$driver getMTerm] getName]]]} {
      lappend ::bare_nets [$net getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      cannot_run "the clock path through [$inst getName] ([[$inst getMaster] getName])"
    }
    set net [$input getNet]
  }
}

# leads
foreach name [lsort [dict keys $srams]] {
  set sram [dict get $srams $name]
  set registers {}
  set unregistered 0
  foreach iterm [signal_pins $sram INPUT] {
    if {[[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
    set register [launching_register [$iterm getNet]]
    if {$register eq ""} {
      incr unregistered
    } else {
      dict set registers [$register getName] $register
    }
  }
  if {[dict size $registers] == 0} {
    result 0 "$name has input registers (none found)"
    continue
  }

  check_clock_path [$sram findITerm clk]
  set sram_arrival [arrival $name/clk]
  set worst ""
  dict for {register_name register} $registers {
    check_clock_path [$register findITerm CLK]
    set register_arrival [arrival $register_name/CLK]
    if {$worst eq "" || $register_arrival < $worst_arrival} {
      set worst $register_name
      set worst_arrival $register_arrival
    }
  }
  set lead [expr {$worst_arrival - $sram_arrival}]
  set note ""
  if {$unregistered > 0} {
    set note ", $unregistered inputs tied or behind logic"
  }
  result [expr {$lead >= $minimum_lead}] [format "%s leads %s by %.1f ps, %s at least (clk at %.1f and %.1f ps, %d input registers%s)" \
    $name [plain $worst] $lead $minimum_lead $sram_arrival $worst_arrival [dict size $registers] $note]
}

set bare_nets [lsort -unique $bare_nets]
result [expr {[llength $bare_nets] == 0}] [format "clock paths annotated from the SPEF (%d nets checked, %d without parasitics%s)" \
  [dict size $checked_nets] [llength $bare_nets] [expr {[llength $bare_nets] ? ": [join [lrange $bare_nets 0 3] {, }]" : ""}]]

if {$failures} {
  puts "SRAM clock lead: $failures failed"
  exit 1
}
puts "SRAM clock lead: all passed"
