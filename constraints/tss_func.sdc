# Functional mode: the scheduler at 800 MHz, the TAP at 50 MHz
set clk_period 1250
source [file join [file dirname [info script]] tss_common.tcl]

# mode pins
# Functional mode holds test_mode low.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
