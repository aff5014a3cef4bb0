# Synthesis of tss at the slow corner. Called from tools/tools.mk with the
# inputs in the environment.

set out $::env(SYNTH_OUT)

# libraries: standard cells first, since the first file sets ps and fF
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# Registers keep their names and stay even where equal or constant, so the
# sign-off's register comparison with the RTL can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a speed grade's define, where one is given
set defines {}
foreach name $::env(SYNTH_DEFINES) {
  lappend defines -define $name
}
read_rtl -top $::env(SYNTH_TOP) {*}$defines {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# rst_n budget
# We time rst_n from a virtual clock of the core period in place of its bound,
# because gatesyn gives a set_max_delay -ignore_clock_latency from an unclocked
# port no time at all, whatever its value. It then judged clk out of reach
# (FLOW-042) and let every path miss. Both forms count from the clock edge at
# the registers, and layout and sign-off keep the bound.
unset_path_exceptions -from [get_ports rst_n]
create_clock -name rst_n_budget -period [get_property [get_clocks clk] period]
set_input_delay -clock rst_n_budget -max 0 [get_ports rst_n]

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
write_netlist $out/tss.v
