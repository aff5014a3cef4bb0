# The 900 MHz grade (tss_900): what differs from the 800 MHz part's settings.
# The Makefile reads this file after flow/config.mk when GRADE=tss_900.

GRADE_DIR   = build/tss_900

# RTL and bench: release 1.2's, the copies that make eco_src writes, with the
# grade's define
DESIGN_JSON = grade/tss_900.json
RTL_DEFINES = TSS_900

# core clock, read by every mode's constraints at every stage, and the bench's
export CORE_PERIOD_PS = 1111
SIM_PERIOD_NS = 1.111

# pins: release 1.2's, every one in place, from its final DEF
REFERENCE_PINS_DEF = build/eco1/flow/9_final.def
export REFERENCE_PINS = $(GRADE_DIR)/reference_pins.tcl

# build folders
SYNTH_DIR   = $(GRADE_DIR)/synth
FLOW_DIR    = $(GRADE_DIR)/flow
EQUIV_DIR   = $(GRADE_DIR)/equiv
SIM_DIR     = $(GRADE_DIR)/sim

# the project's own checks on the grade's layout
SRAM_LEAD_SPEF  = build/signoff/tss_900/parasitics/FF.spef
SCAN_NETLIST    = $(FLOW_DIR)/9_final.v
SIM_CHECKS_DIR  = $(GRADE_DIR)/sim_checks
RESET_TB        = build/eco1/src/tb/scan/tss_reset_tb.sv
RESET_FAULT_RTL = build/eco1/src/rtl

# proofs of the grade's RTL copies
FORMAL_DIR      = $(GRADE_DIR)/formal
FORMAL_SRC      = build/eco1/src/rtl

# repair aims above the grade's margin of 55.6 ps at SS, since routing and
# extraction took up to 25 ps of slack in the 800 MHz part's runs
export SETUP_MARGIN = 80

# Hold repair aims higher too: the first grade layout read 12.1 ps of hold in
# the flow and 7.0 ps at sign-off.
export HOLD_MARGIN = 15
