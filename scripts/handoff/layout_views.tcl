# Abstract and netlist of the routed tss, for the hand-off
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# abstract, which abstract_lef.py finishes
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

# netlist without the physical-only cells
# A master without a signal pin is a tap, fill or decap cell.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
if {[llength $physical] == 0} {
  error "no tap, fill or decap cell in the layout"
}
puts "physical-only cells: [join [lsort $physical] {, }]"
write_verilog -remove_cells $physical $::env(HANDOFF_LOGIC_NETLIST)
