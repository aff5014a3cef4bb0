# Metal-only rehearsal of revision B at version 2 (tss_b_rehearsal, never released)

REHEARSAL_DIR     = build/revb_rehearsal
REHEARSAL_FLOW    = $(REHEARSAL_DIR)/flow
REHEARSAL_FINAL   = $(REHEARSAL_FLOW)/9_final
REHEARSAL_START   = build/revb/flow/9_final.def
REHEARSAL_DEFINES = TSS_900 TSS_REVB TSS_REVB_VERSION=2
REHEARSAL_MAKE    = $(MAKE) --no-print-directory GRADE=revb
.PHONY: rehearsal rehearsal_synth rehearsal_revision signoff_rehearsal rehearsal_fault

# The layout steps run with revision B's settings, from the final DEF that
# make revb leaves.
rehearsal: revb
	$(REHEARSAL_MAKE) $(REHEARSAL_FINAL).gds

rehearsal_synth: eco_src
	$(REHEARSAL_MAKE) synth RTL_DEFINES="$(REHEARSAL_DEFINES)" SYNTH_DIR=$(REHEARSAL_DIR)/synth

# Bits 28 and 29 move to the tie cells beside their drivers, and the netlist
# is written.
$(REHEARSAL_FLOW)/1_moved.def: export REHEARSAL_START_DEF = $(REHEARSAL_START)
$(REHEARSAL_FLOW)/1_moved.def: export REHEARSAL_MOVED_DEF = $(REHEARSAL_FLOW)/1_moved.def
$(REHEARSAL_FLOW)/1_moved.def: export REHEARSAL_NETLIST = $(REHEARSAL_FINAL).v
$(REHEARSAL_FLOW)/1_moved.def: export REHEARSAL_NETS = $(REHEARSAL_FLOW)/nets.txt
$(REHEARSAL_FLOW)/1_moved.def: $(REHEARSAL_START) flow/rehearsal.tcl $(LOAD)
	mkdir -p $(REHEARSAL_FLOW)
	$(call layout_stage,flow/rehearsal.tcl,$(REHEARSAL_FLOW)/1_moved.log)
	grep -E "^moved load|^wiring destroyed" $(REHEARSAL_FLOW)/1_moved.log

# The two nets that now carry loads are routed by release 1.2's ECO routing
# step, which holds every other net's wiring, and spliced into the moved
# layout. Its other steps copy cones as new cells, so they are not used. The
# two nets left without loads keep no wiring.
$(REHEARSAL_FINAL).def: export ECO_PLACED_DEF = $(REHEARSAL_FLOW)/1_moved.def
$(REHEARSAL_FINAL).def: export ECO_ROUTE_NETS = $(REHEARSAL_FLOW)/nets.txt
$(REHEARSAL_FINAL).def: export ECO_SCRATCH_DEF = $(REHEARSAL_FLOW)/2_scratch.def
$(REHEARSAL_FINAL).def: export ECO_ROUTED_DEF = $(REHEARSAL_FLOW)/2_splice.def
$(REHEARSAL_FINAL).def: $(REHEARSAL_FLOW)/1_moved.def flow/eco_route.tcl flow/eco_check.tcl scripts/eco_splice.py $(LOAD)
	$(call layout_stage,flow/eco_route.tcl,$(REHEARSAL_FLOW)/2_route.log)
	grep -E "^held nets|^routed nets" $(REHEARSAL_FLOW)/2_route.log
	python3 scripts/eco_splice.py --nets $(REHEARSAL_FLOW)/nets.txt --placed $(REHEARSAL_FLOW)/1_moved.def \
	  --routed $(REHEARSAL_FLOW)/2_scratch.def --start $(REHEARSAL_START) -o $(REHEARSAL_FLOW)/2_splice.def \
	  > $(REHEARSAL_FLOW)/2_splice.log
	cat $(REHEARSAL_FLOW)/2_splice.log
	$(call layout_stage,flow/eco_check.tcl,$(REHEARSAL_FLOW)/2_check.log)
	mv $(REHEARSAL_FLOW)/2_splice.def $@

$(REHEARSAL_FINAL).gds: $(REHEARSAL_FINAL).def scripts/merge_gds.py
	GDS_VARIANTS="$(GDS_VARIANTS)" $(PYTHON_EXE) scripts/merge_gds.py $(REHEARSAL_FINAL).def $@

# The synthesized and the routed netlist must read version 2 from the revision
# cells, and must not pass as version 1.
REHEARSAL_NETLISTS = $(REHEARSAL_DIR)/synth/tss.v $(REHEARSAL_FINAL).v
rehearsal_revision: rehearsal rehearsal_synth
	@for netlist in $(REHEARSAL_NETLISTS); do \
	  $(MAKE) --no-print-directory check_revision REVISION_NETLIST=$$netlist REVISION_VERSION=2 || exit 1; \
	  if $(MAKE) --no-print-directory check_revision REVISION_NETLIST=$$netlist REVISION_VERSION=1 \
	      > $(REHEARSAL_DIR)/version_1.log 2>&1; then \
	    cat $(REHEARSAL_DIR)/version_1.log; echo "revision: FAIL, $$netlist passed as version 1"; exit 1; fi; \
	  grep "^FAIL  bit" $(REHEARSAL_DIR)/version_1.log; \
	  echo "revision: $$netlist fails as version 1, as it must"; \
	done

# Sign-off of the groups that a change of metal can affect, with the slack,
# bench and placement groups that measure the locked goals' figures, so that
# every goal is judged and every item must pass.
REHEARSAL_CHECKS  = frozen,routing,lvs,equiv,rtl,slack,bench,placement,goals
REHEARSAL_SIGNOFF = $(SIGNOFF_DIR)/tss_b_rehearsal
signoff_rehearsal: rehearsal rehearsal_synth macro_libs
	signoff run signoff/tss_b_rehearsal.toml -j $(THREADS) --only $(REHEARSAL_CHECKS) --out $(REHEARSAL_SIGNOFF); \
	python3 scripts/signoff_checks.py $(REHEARSAL_SIGNOFF) --checks $(REHEARSAL_CHECKS)

# A spare inverter moved by one site in a copy of the rehearsal's layout must
# fail the frozen placement.
REHEARSAL_FAULT = $(REHEARSAL_DIR)/fault
rehearsal_fault: rehearsal
	@mkdir -p $(REHEARSAL_FAULT)
	python3 tests/cases/move_spare.py $(REHEARSAL_FINAL).def $(REHEARSAL_FAULT)/9_final.def
	-signoff run signoff/tss_b_rehearsal.toml -j $(THREADS) --only frozen -D layout=$(REHEARSAL_FAULT)/9_final \
	  --out $(SIGNOFF_DIR)/tss_b_rehearsal_fault
	python3 scripts/signoff_checks.py $(SIGNOFF_DIR)/tss_b_rehearsal_fault --fails frozen:placement
