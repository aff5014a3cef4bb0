# BIST mode: March C- on the ten macros at the core period, started from the TAP
source [file join [file dirname [info script]] tss_period.tcl]
set clk_period $core_period
source [file join [file dirname [info script]] tss_common.tcl]

# mode pins
# BIST runs with the block out of test mode.
set_case_analysis 0 [get_ports test_mode]
# BIST runs with scan off, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
