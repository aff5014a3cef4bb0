# Scan flop swap of tss: every clk-domain flop becomes its SDFH twin
source flow/load.tcl
load_stage $::env(RESULTS_DIR)/2_power_grid.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Follows a clock pin's net back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# swap
# SDFH has the pins of DFFHQN plus SE and SI, and its inverting output is the
# same QN. The tck domain stays out of the chains, and flops with an
# asynchronous reset have no scan twin. SI takes the flop's own D until the
# chains are stitched after placement, so no input floats.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master -> drive vt]} continue
  if {[clock_source [[$inst findITerm CLK] getNet]] ne "clk"} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept outside the clk domain kept"

global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_constraints

save_stage 3_scan_swap
