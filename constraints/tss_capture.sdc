# Scan capture: launch-on-capture at the core period
source [file join [file dirname [info script]] tss_period.tcl]
set clk_period $core_period
source [file join [file dirname [info script]] tss_common.tcl]

# mode pins
# Test mode bypasses the reset synchronizer so the tester drives the resets.
set_case_analysis 1 [get_ports test_mode]
# Capture cycles have scan_en low, so clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
