# Revision C (tss_c and tss_900_c, release 1.7): the phone part laid out anew
# with the corrected scheduler. It is revision B's settings with ECO 2's
# patched RTL at version 3, and release 1.5's pins. The Makefile reads this
# file after flow/config.mk when GRADE=revc.

include grade/revb.mk

GRADE_DIR   = build/revc

# RTL and bench: ECO 2's copies; the bench expects revision C's IDCODE
DESIGN_JSON = grade/tss_900_c.json
RTL_DEFINES = TSS_900 TSS_REVB TSS_REVB_VERSION=3

# Pins: release 1.5's, which are release 1.2's, from a file made once from
# release 1.2's final DEF, so that no earlier layout has to be built.
REFERENCE_PINS_DEF =
export REFERENCE_PINS = grade/phone_pins.tcl

# build folders
SYNTH_DIR   = $(GRADE_DIR)/synth
FLOW_DIR    = $(GRADE_DIR)/flow
EQUIV_DIR   = $(GRADE_DIR)/equiv
SIM_DIR     = $(GRADE_DIR)/sim

# the project's own checks on revision C's layout
SRAM_LEAD_SPEF   = build/signoff/tss_900_c/parasitics/FF.spef
SCAN_NETLIST     = $(FLOW_DIR)/9_final.v
SIM_CHECKS_DIR   = $(GRADE_DIR)/sim_checks
FORMAL_DIR       = $(GRADE_DIR)/formal
FORMAL_SRC       = build/eco2/src/rtl
RESET_TB         = build/eco2/src/tb/scan/tss_reset_tb.sv
RESET_FAULT      = eco/eco2/mutants/reset_lost.patch
RESET_FAULT_RTL  = build/eco2/src/rtl
RESET_FAULT_PORT = m_axi_awcache
