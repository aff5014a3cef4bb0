# Revision C, release 1.7: the phone part laid out anew with the corrected scheduler

REVC_MAKE = $(MAKE) --no-print-directory GRADE=revc
REVC_DIR  = build/revc

.PHONY: revc revc_synth revc_sim revc_equiv revc_formal revc_bench_fault signoff_900_c signoff_c \
        signoff_revc_quick signoff_900_c_quick signoff_c_quick revc_stitch revc_scan_checks revc_reset revc_placed revc_check_placed revc_placed_faults revc_pins revc_pins_fault \
        revc_checks revc_handoff

# the full-layer layout, from synthesis of ECO 2's patched RTL to the GDS
revc: eco2_src macro_libs
	$(REVC_MAKE) final

revc_synth: eco2_src
	$(REVC_MAKE) synth

revc_sim: eco2_src
	$(REVC_MAKE) sim

revc_equiv: revc_synth
	$(REVC_MAKE) prove_synth

# The proofs read the patched copies with revision C's defines, and the
# revision cells' module and tie cells as libraries, as derivative W's do.
REVC_FORMAL_LIBS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(abspath $(ECO2_SRC)/rtl/tss_revision.sv)
revc_formal: eco2_src
	$(REVC_MAKE) formal FORMAL_SRC=$(ECO2_SRC)/rtl \
	  FORMAL_SLANG='read_slang $$(addprefix -D ,$$(RTL_DEFINES)) $(addprefix -v ,$(REVC_FORMAL_LIBS))'

# The bench, which expects version 3, must fail on the same RTL built at
# release 1.5's version 2.
REVC_FAULT_DIR   = $(REVC_DIR)/bench_fault
REVC_OLD_IDCODE  = IDCODE reads 2a5b0001
revc_bench_fault: eco2_src
	@mkdir -p $(REVC_FAULT_DIR)
	@if $(REVC_MAKE) sim RTL_DEFINES="TSS_900 TSS_REVB TSS_REVB_VERSION=2" SIM_RUNS=+test=resets \
	    SIM_DIR=$(REVC_FAULT_DIR); then \
	  echo "revision C bench fault: FAIL, the bench passed the RTL at version 2"; exit 1; fi
	@grep -q "$(REVC_OLD_IDCODE)" $(REVC_FAULT_DIR)/test_resets.log \
	  || { tail -5 $(REVC_FAULT_DIR)/test_resets.log; echo "revision C bench fault: FAIL, the run failed elsewhere"; exit 1; }
	@grep -m 1 "$(REVC_OLD_IDCODE)" $(REVC_FAULT_DIR)/test_resets.log
	@echo "revision C bench fault: the bench fails on the RTL at version 2, as it must"

# Each bin's whole sign-off of the one layout. The feed points are written
# from the final DEF and must equal the committed file first.
signoff_900_c: revc
	$(REVC_MAKE) power_sources
	signoff run signoff/tss_900_c.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/tss_900_c; status=$$?; \
	$(call signoff_passed,$(SIGNOFF_DIR)/tss_900_c) || status=1; \
	[ $$status -eq 0 ]

signoff_c: revc
	$(REVC_MAKE) power_sources
	signoff run signoff/tss_c.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/tss_c; status=$$?; \
	$(call signoff_passed,$(SIGNOFF_DIR)/tss_c) || status=1; \
	[ $$status -eq 0 ]

# in CI: both bins' lock and design checks and bench, with mutants and
# coverage in the 900 MHz bin, each bin in a lane of its own
signoff_revc_quick: signoff_900_c_quick signoff_c_quick

signoff_900_c_quick: eco2_src macro_libs
	signoff run signoff/tss_900_c.toml -j $(THREADS) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_DIR)/tss_900_c_quick

signoff_c_quick: eco2_src macro_libs
	signoff run signoff/tss_c.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_DIR)/tss_c_quick

# in CI: the flow through scan stitching, its netlist proved equal to the RTL,
# each bin's constraints and taps on the placed DEF, scan shift through every
# chain of the placed netlist and the four-state reset
REVC_EARLY = signoff/tss_900_c.toml signoff/tss_c.toml
revc_stitch: eco2_src macro_libs
	$(REVC_MAKE) scan_stitch

revc_placed: eco2_src macro_libs
	$(REVC_MAKE) equiv
	$(REVC_MAKE) early EARLY_CONFIGS="$(REVC_EARLY)"

revc_scan_checks: eco2_src
	$(REVC_MAKE) scan_checks_placed

revc_reset: eco2_src
	$(REVC_MAKE) -k reset_x reset_x_fault

# in CI: the floorplan and scan targets on the placed layout, and their faults
revc_check_placed:
	$(REVC_MAKE) check_floorplan

revc_placed_faults:
	$(REVC_MAKE) -k check_floorplan_faults check_layout_faults check_layout_cannot_run

# Revision C keeps release 1.5's pins: the final DEF's pins must equal the
# committed pin file, and a file with one pin moved must fail the comparison.
REVC_PINS_DIR = $(REVC_DIR)/pins
PHONE_PINS    = grade/phone_pins.tcl
revc_pins:
	@mkdir -p $(REVC_PINS_DIR)
	python3 scripts/pins_from_def.py $(REVC_DIR)/flow/9_final.def -o $(REVC_PINS_DIR)/final.tcl
	@grep -v "^#" $(PHONE_PINS) > $(REVC_PINS_DIR)/expected.txt
	@grep -v "^#" $(REVC_PINS_DIR)/final.tcl > $(REVC_PINS_DIR)/final.txt
	@diff -q $(REVC_PINS_DIR)/expected.txt $(REVC_PINS_DIR)/final.txt > /dev/null \
	  || { diff $(REVC_PINS_DIR)/expected.txt $(REVC_PINS_DIR)/final.txt | head -5; echo "pins: FAIL, they differ from release 1.5's"; exit 1; }
	@echo "pins: $$(grep -c "^lappend reference_pins" $(REVC_PINS_DIR)/final.txt) pins, equal to release 1.5's"

revc_pins_fault:
	@mkdir -p $(REVC_PINS_DIR)
	@awk 'moved == 0 && /^lappend reference_pins/ { $$6 += 54; $$8 += 54; moved = 1 } { print }' \
	  grade/phone_pins.tcl > $(REVC_PINS_DIR)/moved.tcl
	@if $(MAKE) --no-print-directory revc_pins REVC_PINS_DIR=$(REVC_PINS_DIR)/fault \
	    PHONE_PINS=$(REVC_PINS_DIR)/moved.tcl > $(REVC_PINS_DIR)/fault.log 2>&1; then \
	  echo "pins fault: FAIL, a moved pin passed"; exit 1; fi
	@echo "pins fault: a moved pin fails, as it must"

# Every check on the routed layout, each run even when another fails. The
# revision field must read version 3 in the routed netlist. Two streams of its
# final DEF must give the same GDS.
revc_checks: eco2_src macro_libs
	@failed=0; \
	$(REVC_MAKE) -k $(OWN_CHECKS) check_spares check_spares_fault || failed=1; \
	$(MAKE) -k check_revision check_revision_fault REVISION_NETLIST=$(REVC_DIR)/flow/9_final.v REVISION_VERSION=3 \
	  || failed=1; \
	$(REVC_MAKE) reset_x RESET_NETLIST=$(REVC_DIR)/flow/9_final.v SIM_CHECKS_DIR=$(REVC_DIR)/sim_checks/final \
	  || failed=1; \
	$(MAKE) -k revc_pins revc_pins_fault || failed=1; \
	$(REVC_MAKE) gds_repeat GDS_REPEAT_DIR=$(REVC_DIR)/gds_repeat || failed=1; \
	exit $$failed

# hand-off views of both bins, each from its own sign-off run
HANDOFF_REVC_ARGS     = HANDOFF_FROM=$(REVC_DIR)/flow HANDOFF_SIGNOFF=$(SIGNOFF_DIR)/tss_900_c \
                        HANDOFF_DIR=$(REVC_DIR)/handoff_900 HANDOFF_CONFIG=signoff/tss_900_c.toml
HANDOFF_REVC_800_ARGS = HANDOFF_FROM=$(REVC_DIR)/flow HANDOFF_SIGNOFF=$(SIGNOFF_DIR)/tss_c \
                        HANDOFF_DIR=$(REVC_DIR)/handoff_800 HANDOFF_CONFIG=signoff/tss_c.toml CORE_PERIOD_PS=1250
revc_handoff:
	$(REVC_MAKE) handoff handoff_checks handoff_faults $(HANDOFF_REVC_ARGS)
	$(REVC_MAKE) handoff handoff_checks handoff_faults $(HANDOFF_REVC_800_ARGS)
