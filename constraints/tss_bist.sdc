# BIST mode: March C- on the ten macros at 800 MHz, started from the TAP
set clk_period 1250
source [file join [file dirname [info script]] tss_common.tcl]

# mode pins
# BIST runs with the block out of test mode.
set_case_analysis 0 [get_ports test_mode]
# BIST runs with scan off, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
