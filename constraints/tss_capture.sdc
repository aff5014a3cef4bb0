# Scan capture: launch-on-capture at 800 MHz
set clk_period 1250
source [file join [file dirname [info script]] tss_common.tcl]

# mode pins
# Test mode bypasses the reset synchronizer so the tester drives the resets.
set_case_analysis 1 [get_ports test_mode]
# Capture cycles have scan_en low, so clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
