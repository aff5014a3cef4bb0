# Scan shift at 100 MHz on the core clock pin
source [file join [file dirname [info script]] tss_period.tcl]
set clk_period 10000
source [file join [file dirname [info script]] tss_common.tcl]

# mode pins
# Test mode bypasses the reset synchronizer. scan_en stays free, so both the
# shift paths and the capture paths are timed at the shift period.
set_case_analysis 1 [get_ports test_mode]
# The TAP is held in reset during scan because its domain is not in the chains.
set_case_analysis 0 [get_ports trst_n]
