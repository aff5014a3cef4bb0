# Functional mode: the scheduler at the core period (800 MHz by default), the TAP at 50 MHz
source [file join [file dirname [info script]] tss_period.tcl]
set clk_period $core_period
source [file join [file dirname [info script]] tss_common.tcl]

# mode pins
# Functional mode holds test_mode low.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
