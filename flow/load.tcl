# Loading a stage of tss, shared by every stage script

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

# Both corners' libraries, for the scenes below. The SRAMs have a typical view
# only, which both corners read.
proc read_corner_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
  }
}

# Reads the database of the previous stage, or the netlist for the first one,
# with the functional constraints and the platform's wire values.
proc load_stage {previous {corners single}} {
  if {$corners eq "both"} {
    read_corner_libraries
  } else {
    read_libraries
  }
  if {[string match *.odb $previous]} {
    read_db $previous
  } else {
    read_verilog $previous
    link_design $::env(DESIGN_NAME)
  }
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Further options for hold repair, where a build's settings give them
proc hold_repair_options {} {
  if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} {
    return $::env(HOLD_REPAIR_OPTIONS)
  }
  return {}
}

# Every endpoint must be timed. Unmatched names in the constraints are caught
# from the log, where the timer reports them as warnings.
proc check_constraints {} {
  set report [with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
  # Library warnings that the first timing update prints are not findings.
  set text [join [lsearch -all -inline -not -regexp [split $text \n] {^\[WARNING }] \n]
  if {[string trim $text] ne ""} {
    puts $text
    error "constraints leave endpoints or clocks open"
  }
}

# From the clock tree on, every stage times the functional, shift and capture
# modes at both corners (the BIST mode has the functional constraints). The
# functional mode comes last, so it is the mode of commands.
set ::timing_modes {shift constraints/tss_shift.sdc capture constraints/tss_capture.sdc func constraints/tss_func.sdc}

proc load_stage_modes {previous} {
  read_corner_libraries
  read_db $previous
  read_mode_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc read_mode_constraints {} {
  set slow [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)]
  set fast [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)]
  foreach {mode sdc} $::timing_modes {
    set_mode $mode
    read_sdc $sdc
    if {"${mode}_slow" ni [lmap scene [sta::scenes] {$scene name}]} {
      define_scene ${mode}_slow -mode $mode -liberty $slow
      define_scene ${mode}_fast -mode $mode -liberty $fast
    }
  }
}

proc save_stage {name} {
  set results $::env(RESULTS_DIR)
  write_db $results/$name.odb
  write_def $results/$name.def
}

# Repair can move a gate onto a port's own net, past the port buffer, as it
# did to tb_spill_valid in a run at 1,111 ps. Each such port gets a new buffer
# of its own. Clock ports, the mode pins that every mode holds constant, and
# constant outputs are left as they are.
proc buffer_bare_ports {{mode add}} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk tck test_mode scan_en} || [$bterm getIoType] ni {INPUT OUTPUT}} continue
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    set others [lsearch -all -inline -not -regexp $masters {^(BUF|HB|TIE)}]
    if {[llength $masters] <= 1 && [llength $others] == 0} continue
    if {$mode eq "check"} {
      error "port [$bterm getName] has [join $masters {, }] on its net"
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${name}_port -net_name ${name}_port
    puts "port buffer: [$bterm getName] had [join $masters {, }] on its net"
  }
}
