# Functional ECO on the routed layout of the frozen release. The RTL and bench
# changes are patches on a copy, and the layout steps edit the frozen final DEF.

ECO          ?= eco1
include eco/$(ECO)/eco.mk
ECO_DIR       = build/$(ECO)
ECO_SRC       = $(ECO_DIR)/src
ECO_SYNTH     = $(ECO_DIR)/synth/tss.v
ECO_FLOW      = $(ECO_DIR)/flow
ECO_START     = $(FLOW_DIR)/9_final.def
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco eco_src eco_synth signoff_eco signoff_eco_quick eco_checks

eco: $(ECO_FLOW)/9_final.gds

# patched copies of the RTL and bench
eco_src: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/*/*.sv)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# resynthesis of the patched RTL, with the release's script and settings
eco_synth: $(ECO_SYNTH)
$(ECO_SYNTH): $(ECO_SRC)/patched $(CONSTRAINTS) tools/synth.tcl flow/config.mk
	$(call synthesize,$(ECO_DIR)/synth,$(ECO_RTL_FILES))

# the changed registers' cones, as edits of the layout
$(ECO_FLOW)/edits.txt: $(ECO_SYNTH) $(ECO_START) scripts/eco_cone.py eco/$(ECO)/eco.mk
	mkdir -p $(ECO_FLOW)
	python3 scripts/eco_cone.py $(ECO_SYNTH) $(ECO_START) $(ECO_REGISTERS) --prefix $(ECO) \
	  -o $@ --nets $(ECO_FLOW)/nets.txt > $(ECO_FLOW)/edits.log
	cat $(ECO_FLOW)/edits.log

# layout steps, each saved
# The steps' RESULTS_DIR is private, so that release 1.1's stages, when a
# clean build reaches them through the ECO's start DEF, keep their own.
$(ECO_FLOW)/1_netlist.odb: private export RESULTS_DIR = $(ECO_FLOW)
$(ECO_FLOW)/1_netlist.odb: export ECO_START_DEF = $(ECO_START)
$(ECO_FLOW)/1_netlist.odb: export ECO_EDITS = $(ECO_FLOW)/edits.txt
$(ECO_FLOW)/1_netlist.odb: $(ECO_FLOW)/edits.txt flow/eco_netlist.tcl $(LOAD)
	$(call layout_stage,flow/eco_netlist.tcl,$(ECO_FLOW)/1_netlist.log)
	grep "^eco:" $(ECO_FLOW)/1_netlist.log

$(ECO_FLOW)/2_place.odb: private export RESULTS_DIR = $(ECO_FLOW)
$(ECO_FLOW)/2_place.odb: export ECO_EDITS = $(ECO_FLOW)/edits.txt
$(ECO_FLOW)/2_place.odb: export ECO_NETS = $(ECO_FLOW)/nets.txt
$(ECO_FLOW)/2_place.odb: $(ECO_FLOW)/1_netlist.odb flow/eco_place.tcl $(LOAD)
	$(call layout_stage,flow/eco_place.tcl,$(ECO_FLOW)/2_place.log)
	grep "^eco:" $(ECO_FLOW)/2_place.log

# Only the changed nets are routed, in a scratch session that holds every
# other net's wiring, and their wiring is spliced into the placed layout.
$(ECO_FLOW)/3_route.def: export ECO_PLACED_DEF = $(ECO_FLOW)/2_place.def
$(ECO_FLOW)/3_route.def: export ECO_ROUTE_NETS = $(ECO_FLOW)/nets.txt
$(ECO_FLOW)/3_route.def: export ECO_SCRATCH_DEF = $(ECO_FLOW)/3_scratch.def
$(ECO_FLOW)/3_route.def: export ECO_ROUTED_DEF = $(ECO_FLOW)/3_splice.def
$(ECO_FLOW)/3_route.def: $(ECO_FLOW)/2_place.odb flow/eco_route.tcl scripts/eco_splice.py $(LOAD)
	$(call layout_stage,flow/eco_route.tcl,$(ECO_FLOW)/3_route.log)
	python3 scripts/eco_splice.py --nets $(ECO_FLOW)/nets.txt --placed $(ECO_FLOW)/2_place.def \
	  --routed $(ECO_FLOW)/3_scratch.def --start $(ECO_START) -o $(ECO_FLOW)/3_splice.def > $(ECO_FLOW)/3_splice.log
	cat $(ECO_FLOW)/3_splice.log
	$(call layout_stage,flow/eco_check.tcl,$(ECO_FLOW)/3_check.log)
	mv $(ECO_FLOW)/3_splice.def $@

# setup and hold before fill, of the ECO and of its start
$(ECO_FLOW)/3_timing.log $(ECO_FLOW)/0_start_timing.log: export ECO_REGISTERS := $(ECO_REGISTERS)
$(ECO_FLOW)/3_timing.log: export ECO_TIMING_DEF = $(ECO_FLOW)/3_route.def
$(ECO_FLOW)/3_timing.log: $(ECO_FLOW)/3_route.def flow/eco_timing.tcl $(LOAD)
	$(call layout_stage,flow/eco_timing.tcl,$@.tmp)
	mv $@.tmp $@
	grep "^eco timing" $@

$(ECO_FLOW)/0_start_timing.log: export ECO_TIMING_DEF = $(ECO_START)
$(ECO_FLOW)/0_start_timing.log: $(ECO_START) flow/eco_timing.tcl $(LOAD)
	mkdir -p $(ECO_FLOW)
	$(call layout_stage,flow/eco_timing.tcl,$@.tmp)
	mv $@.tmp $@
	grep "^eco timing" $@

# fill and the final views
$(ECO_FLOW)/9_final.odb: private export RESULTS_DIR = $(ECO_FLOW)
$(ECO_FLOW)/9_final.odb: $(ECO_FLOW)/3_route.def $(ECO_FLOW)/3_timing.log $(ECO_FLOW)/0_start_timing.log \
                         flow/eco_final.tcl $(LOAD)
	$(call layout_stage,flow/eco_final.tcl,$(ECO_FLOW)/9_final.log)
	grep -E "^open wiring" $(ECO_FLOW)/9_final.log

$(ECO_FLOW)/9_final.gds: $(ECO_FLOW)/9_final.odb scripts/merge_gds.py
	GDS_VARIANTS="$(GDS_VARIANTS)" $(PYTHON_EXE) scripts/merge_gds.py $(ECO_FLOW)/9_final.def $@

# The ECO's sign-off and the project's own checks on its layout. The SRAM lead
# is read on the parasitics of the ECO's sign-off run, and the reset simulation
# runs the patched reset bench on the patched RTL and on the routed netlist.
ECO_SIGNOFF  = $(SIGNOFF_DIR)/tss_$(ECO)
ECO_CHECKS   = $(ECO_DIR)/checks
ECO_RESET_TB = $(ECO_SRC)/tb/scan/tss_reset_tb.sv
signoff_eco: eco eco_src macro_libs
	signoff run signoff/tss_$(ECO).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF); status=$$?; \
	$(MAKE) -k eco_checks; own=$$?; \
	[ $$status -eq 0 ] && [ $$own -eq 0 ]

# in CI: the ECO configuration's lock and design checks, and the patched bench
signoff_eco_quick: eco_src macro_libs
	signoff run signoff/tss_$(ECO).toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_DIR)/$(ECO)_quick

ECO_LAYOUT_ARGS = FINAL_DEF=$(ECO_FLOW)/9_final.def LAYOUT_CHECK_DIR=$(ECO_CHECKS)
ECO_LEAD_ARGS   = SRAM_LEAD_LAYOUT=$(ECO_FLOW)/9_final.odb SRAM_LEAD_SPEF=$(ECO_SIGNOFF)/parasitics/FF.spef \
                  SRAM_LEAD_DIR=$(ECO_CHECKS)/sram_lead
ECO_SCAN_ARGS   = SCAN_NETLIST=$(ECO_FLOW)/9_final.v SIM_CHECKS_DIR=$(ECO_CHECKS)/sim
ECO_RESET_ARGS  = RESET_TB=$(ECO_RESET_TB) RTL_FILES="$(ECO_RTL_FILES)" RESET_FAULT_RTL=$(ECO_SRC)/rtl
eco_checks: eco eco_src macro_libs
	@failed=0; \
	$(MAKE) check_layout_final check_layout_final_faults $(ECO_LAYOUT_ARGS) || failed=1; \
	$(MAKE) check_sram_lead check_sram_lead_fault check_sram_lead_cannot_run $(ECO_LEAD_ARGS) || failed=1; \
	$(MAKE) scan_shift scan_shift_fault $(ECO_SCAN_ARGS) || failed=1; \
	$(MAKE) eco_chains || failed=1; \
	$(MAKE) reset_x reset_x_fault $(ECO_RESET_ARGS) SIM_CHECKS_DIR=$(ECO_CHECKS)/sim || failed=1; \
	$(MAKE) reset_x $(ECO_RESET_ARGS) RESET_NETLIST=$(ECO_FLOW)/9_final.v SIM_CHECKS_DIR=$(ECO_CHECKS)/final || failed=1; \
	exit $$failed

# The ECO must leave every scan chain as it was: the flops of every chain, in
# shift order, traced in the release's routed netlist and in the ECO's, must be
# equal, and a copy with two flops swapped must not be.
ECO_CHAINS_BASE ?= release 1.1
.PHONY: eco_chains
eco_chains: $(VT_CELL_MODELS)
	@mkdir -p $(ECO_CHECKS)/chains
	@for side in base:$(FLOW_DIR)/9_final.v eco:$(ECO_FLOW)/9_final.v; do \
	  name=$${side%%:*}; netlist=$${side#*:}; dir=$(ECO_CHECKS)/chains; \
	  python3 scripts/trace_chains.py $$netlist $(CELL_MODELS) $(MACRO_MODELS) -o $$dir/$$name.txt \
	    --chain-file $$dir/$${name}_traced.txt > $$dir/$$name.log 2>&1 || { cat $$dir/$$name.log; exit 1; }; \
	  grep -v "^#" $$dir/$${name}_traced.txt > $$dir/$${name}_order.txt; \
	  grep -q "^ *flop " $$dir/$${name}_order.txt || { echo "eco chains: no chains traced in $$netlist"; exit 1; }; \
	done
	@dir=$(ECO_CHECKS)/chains; \
	awk 'NR == 2 { second = $$0; next } NR == 3 { print; print second; next } { print }' $$dir/eco_order.txt \
	  > $$dir/swapped_order.txt; \
	if cmp -s $$dir/base_order.txt $$dir/swapped_order.txt; then \
	  echo "eco chains: FAIL, a copy with two flops swapped compares equal"; exit 1; fi; \
	echo "eco chains: a copy with two flops swapped differs, as it must"; \
	if cmp -s $$dir/base_order.txt $$dir/eco_order.txt; then \
	  echo "eco chains: all $$(wc -l < $$dir/eco_order.txt) lines of the chain order equal $(ECO_CHAINS_BASE)'s"; \
	else diff $$dir/base_order.txt $$dir/eco_order.txt | head; echo "eco chains: FAIL"; exit 1; fi

# hand-off views of the ECO's layout, from its sign-off run
ECO_HANDOFF_ARGS = HANDOFF_FROM=$(ECO_FLOW) HANDOFF_SIGNOFF=$(ECO_SIGNOFF) HANDOFF_DIR=$(ECO_DIR)/handoff \
                   HANDOFF_CONFIG=signoff/tss_$(ECO).toml
.PHONY: eco_handoff
eco_handoff:
	$(MAKE) handoff handoff_checks handoff_faults $(ECO_HANDOFF_ARGS)

# the start is the release's final DEF, written with its database
$(ECO_START): $(FLOW_DIR)/9_final.odb ;
