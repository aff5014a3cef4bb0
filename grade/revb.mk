# Revision B (tss_b and tss_900_b): one base layout for both bins, with spare
# cells and the revision cells. It is the 900 MHz grade's RTL and settings with
# the revision define and the spare stage. The Makefile reads this file after
# flow/config.mk when GRADE=revb.

include grade/tss_900.mk

GRADE_DIR   = build/revb

# RTL and bench: the grade's copies, with the revision cells; the bench expects
# revision B's IDCODE
DESIGN_JSON = grade/tss_900_b.json
RTL_DEFINES = TSS_900 TSS_REVB

# pins: release 1.2's, as for the grade
export REFERENCE_PINS = $(GRADE_DIR)/reference_pins.tcl

# build folders
SYNTH_DIR   = $(GRADE_DIR)/synth
FLOW_DIR    = $(GRADE_DIR)/flow
EQUIV_DIR   = $(GRADE_DIR)/equiv
SIM_DIR     = $(GRADE_DIR)/sim

# spare cells, placed after global placement and before scan stitching
# The stage stops above 118 um2: the 190 um2 left under the band's top of 54%
# less the 72 um2 over which the grade's own layouts spread.
SPARES = 1
export SPARE_CELLS = 1
export SPARE_CLUSTERS = 80
export SPARE_AREA_CAP = 118
export SCAN_STITCH_START = 4_spares

# the project's own checks on revision B's layout
SRAM_LEAD_SPEF  = build/signoff/tss_900_b/parasitics/FF.spef
SCAN_NETLIST    = $(FLOW_DIR)/9_final.v
SIM_CHECKS_DIR  = $(GRADE_DIR)/sim_checks
FORMAL_DIR      = $(GRADE_DIR)/formal

# Hold repair mends only the ends under the 15 ps margin. On the grade's
# layout the routed repair added 608 cells where 9 ends missed, most of them
# on scan links between bits of one register that already met the margin.
HOLD_MISSED_ONLY = 1
