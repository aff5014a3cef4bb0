# Liberty timing model of tss for one mode and corner, from the routed layout
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Inputs of one gate that share a net are timed one at a time, as sign-off
# times them. The router's timer otherwise takes them as switching together,
# which on revision B made tb_evict_valid's hold arc at SS 31 ps more
# pessimistic than sign-off (an OA332 with three inputs on one net).
source tools/timing_report.tcl

# constraints
# The mode's SDC is read without set_driving_cell, so that none of the
# drivers that the block assumes can enter the model. The top has its own.
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# sign-off's parasitics of the corner
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name tss $::env(HANDOFF_LIBERTY)
