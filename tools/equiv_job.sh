#!/bin/sh
# Writes the equivalence job for tss, in functional mode: scan_en and test_mode
# are held low, as the RTL has no scan. Both clocks are listed, so the glitch rule
# is off. The reference reads some arrays past their end, which it writes as x, so
# an x of the reference may take any value. Both designs start from rst_n and
# trst_n held for four clock ticks, the specification's shortest reset.
libs=$(printf "'%s', " $1 | sed 's/, $//')
cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tss'
verilog_design2_top: 'tss'
liberty_files: [$libs]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'tck']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, trst_n: 0}
reset_cycles: 4
hints: ['in/stages']
budget_wall_s: 1800
threads: 8
trace_vcd: difference.vcd
report_json: report.json
JOB
