# Revision B1 (tss_b1 and tss_900_b1, release 1.5): ECO 2 on revision B's
# final layout, a change of metal alone. The RTL and bench are the patched
# copies in build/eco2/src (eco/eco2.mk), at revision version 2. The layout is
# made by the edit stages of eco/eco2.mk from revision B's final DEF, so the
# settings below serve synthesis, the bench and the project's checks. The
# Makefile reads this file after flow/config.mk when GRADE=revb1.

include grade/revb.mk

GRADE_DIR   = build/revb1

# RTL and bench: ECO 2's patched copies; the bench expects version 2
DESIGN_JSON = grade/tss_900_b1.json
RTL_DEFINES = TSS_900 TSS_REVB TSS_REVB_VERSION=2

# The final layout comes from the edit stages of eco/eco2.mk alone.
METAL_ONLY  = 1

# build folders
SYNTH_DIR   = $(GRADE_DIR)/synth
FLOW_DIR    = $(GRADE_DIR)/flow
EQUIV_DIR   = $(GRADE_DIR)/equiv
SIM_DIR     = $(GRADE_DIR)/sim

# the project's own checks on the ECO's layout
SRAM_LEAD_SPEF  = build/signoff/tss_900_b1/parasitics/FF.spef
SCAN_NETLIST    = $(FLOW_DIR)/9_final.v
SIM_CHECKS_DIR  = $(GRADE_DIR)/sim_checks
FORMAL_DIR      = $(GRADE_DIR)/formal

# The reset simulation runs ECO 2's copy of the reset bench, and a copy of the
# patched RTL whose AXI_CACHE has lost its reset must fail it at the cache port.
RESET_TB         = build/eco2/src/tb/scan/tss_reset_tb.sv
RESET_FAULT      = eco/eco2/mutants/reset_lost.patch
RESET_FAULT_RTL  = build/eco2/src/rtl
RESET_FAULT_PORT = m_axi_awcache
