# Derivative W (tss_w and tss_900_w, release 1.7): the phone part's function in
# a landscape outline for a second SoC, laid out anew in its own build folder.
# It is revision B's settings with ECO 2's patched RTL, the derivative's part
# number and its own floorplan. The Makefile reads this file after
# flow/config.mk when GRADE=w.

include grade/revb.mk

GRADE_DIR   = build/w

# RTL and bench: ECO 2's copies with the part-number patch, at version 2
DESIGN_JSON = grade/tss_900_w.json
RTL_DEFINES = TSS_900 TSS_REVB TSS_REVB_VERSION=2 TSS_PART_NUMBER=42417

# pins come from the derivative's own floorplan, not from an earlier part
REFERENCE_PINS =
REFERENCE_PINS_DEF =
unexport REFERENCE_PINS

# build folders
SYNTH_DIR   = $(GRADE_DIR)/synth
FLOW_DIR    = $(GRADE_DIR)/flow
EQUIV_DIR   = $(GRADE_DIR)/equiv
SIM_DIR     = $(GRADE_DIR)/sim

# floorplan
# 94 steps of the 2.16 um width grid by 598 rows, keep-out at the south-east
# corner, tile-buffer port north and AXI south
export DIE_WIDTH        = 203.04
export DIE_HEIGHT       = 161.46
FLOORPLAN_SCRIPT        = flow/floorplan_w.tcl
# The staging row stands this far below the core's top, its pairs this far
# apart, with the fill pair one halo from the east edge.
export STAGE_TOP_GAP    = 8
export STAGE_PAIR_GAP   = 8
# The bitmap group's west edge, and the prefetch queue's, east of the spill
# channel's run to the AXI pins
export BITMAP_WEST      = 3.6
export QUEUE_WEST       = 96
# Each data bus's pins spread this far either side of its channel's centre.
export BUS_PIN_HALF_SPAN = 24

# scan: horizontal strips from north to south, pins on the west edge
export SCAN_STRIPS      = rows

# feed points of the derivative's own bumps
POWER_SOURCES           = signoff/power_sources_w.toml

# the project's own checks on the derivative's layout
SRAM_LEAD_SPEF  = build/signoff/tss_900_w/parasitics/FF.spef
SCAN_NETLIST    = $(FLOW_DIR)/9_final.v
SIM_CHECKS_DIR  = $(GRADE_DIR)/sim_checks
FORMAL_DIR      = $(GRADE_DIR)/formal
FORMAL_SRC      = build/w/src/rtl
RESET_TB         = build/w/src/tb/scan/tss_reset_tb.sv
RESET_FAULT      = eco/eco2/mutants/reset_lost.patch
RESET_FAULT_RTL  = build/w/src/rtl
RESET_FAULT_PORT = m_axi_awcache
