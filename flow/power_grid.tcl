# Power grid of tss: M1 and M2 rails, straps on M5 to M7, an M8 and M9 mesh
source flow/load.tcl
load_stage $::env(RESULTS_DIR)/1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails and the M5 and M6 straps follow the kit's grid. M7 ties them to the mesh.
# M8 and M9 carry a VDD and a VSS strap in every 10 um, 2 um wide, out to the
# die edges. The offset puts VSS centres at 2.5 um and VDD at 7.5 um past each
# 10 um line of the die, so on the 40 um bump grid two straps of each rail pass
# under every 16 um landing, 2.5 and 7.5 um either side of its centre.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 1.0
set mesh_offset [expr {2.5 - $::env(CORE_MARGIN)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 stand closer
# than the deck's cut spacing, so their cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# The SRAMs have their supply pins as M4 bars across the whole macro, so the
# M5 straps that pass over them take vias down to M4.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# supply checks
# Every cell, tap and macro must have both supply pins on the grid's nets, and
# each net must be one connected grid.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_power_grid
