# Clocks, ports and crossings shared by the four modes of tss. A mode file sources
# tss_period.tcl, which sets core_period, sets clk_period (ps), the core period or
# the shift period, and then sources this file. Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TAP clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 40 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% where cells carry 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk tck}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n trst_n test_mode scan_en scan_in* tms tdi}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {cmd_* tb_* m_axi_*}]
set_load 5 [get_ports -filter "direction == output" tb_*]
set_load 10 [get_ports -filter "direction == output" {cmd_* m_axi_* scan_out* tdo}]

# Port budgets count from the mean clock arrival at the port registers.
set core [at_mean_arrival clk]
set tap [at_mean_arrival tck]

# tile-buffer port, west
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" tb_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" tb_*]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" tb_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" tb_*]

# AXI master, east
set_input_delay {*}$core -max 625 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core -max 625 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" m_axi_*]

# command stream and test mode, south
set_input_delay {*}$core -max 560 [get_ports -filter "direction == input" cmd_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" cmd_*]
set_output_delay {*}$core -max 560 [get_ports -filter "direction == output" cmd_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" cmd_*]
set_input_delay {*}$core -max 560 [get_ports test_mode]
set_input_delay {*}$core -min 0 [get_ports test_mode]

# scan pins, 40% of the clk period
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# TAP pins, 40% of the tck period
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# asynchronous resets
# rst_n asserts asynchronously and is released through the reset synchronizer, so
# it has no clocked budget. The bound keeps its tree within one core period, which
# test modes need because there the pin drives the register resets directly.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Its hold check would compare an unclocked pin with the core clock and means nothing.
set_false_path -hold -from [get_ports rst_n]
# trst_n resets the TAP's rising-edge registers asynchronously, and since ECO 1 the
# falling-edge tdo register too. The tester changes it on a falling edge of tck, so
# its tree must reach the rising-edge registers within half a period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
# Its removal is not timed against tck, because TMS is high at the release and the
# TAP stays in Test-Logic-Reset whichever edge sees the release first. The tdo
# register's next state is then 0, its reset value.
set_false_path -hold -from [get_ports trst_n]

# tck and clk crossings
# The BIST start level enters clk through a two-stage synchronizer, and the done,
# running and aborted levels enter tck the same way. The ten pass bits are held
# while the synchronized done rises, so they form a qualified bus. One core period
# bounds the spread of the bits, well inside the two tck cycles of the synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
# The clocks are asynchronous, so the hold check across this crossing has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# The start level is synchronized into clk. The bound is one core period for the
# same reason as above.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
# Asynchronous clocks again, so no hold check across the crossing.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
