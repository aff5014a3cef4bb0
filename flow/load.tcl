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

# Reads the database of the previous stage, or the netlist for the first one,
# with the functional constraints and the platform's wire values.
proc load_stage {previous} {
  read_libraries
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

# Every endpoint must be timed. Unmatched names in the constraints are caught
# from the log, where the timer reports them as warnings.
proc check_constraints {} {
  set report [with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
  if {[string trim $text] ne ""} {
    puts $text
    error "constraints leave endpoints or clocks open"
  }
}

proc save_stage {name} {
  set results $::env(RESULTS_DIR)
  write_db $results/$name.odb
  write_def $results/$name.def
}
