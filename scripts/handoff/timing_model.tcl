# Liberty timing model of tss for one mode and corner, from the routed layout
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# constraints
# The mode's SDC is read without set_driving_cell, so that none of the
# drivers that the block assumes can enter the model. The top has its own.
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# sign-off's parasitics of the corner
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name tss $::env(HANDOFF_LIBERTY)
