# Asabra-TSS build: synthesis, layout through global placement, and checks

include flow/config.mk
include tools/tools.mk

export FLOW_HOME
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS  = $(wildcard constraints/*)
SYNTH_DIR    = build/synth
FLOW_DIR     = build/flow
SIGNOFF_DIR  = build/signoff
EQUIV_DIR    = build/equiv
export RESULTS_DIR   = $(FLOW_DIR)
export SYNTH_NETLIST = $(SYNTH_DIR)/tss.v
LOAD         = flow/load.tcl flow/config.mk $(CONSTRAINTS)

.PHONY: sim ci ci_layout synth floorplan power_grid scan_swap place scan_stitch clock_tree global_route \
        detail_route final macro_libs power_sources signoff signoff_base equiv early signoff_quick \
        scan_checks_placed clean
.DELETE_ON_ERROR:

# The quick sign-off groups, mutants most of all, run beside the layout checks,
# which run one after another in their own make.
CI_LAYOUT = scan_stitch equiv early check_floorplan check_floorplan_faults check_layout_faults \
            check_layout_cannot_run scan_checks_placed reset_x reset_x_fault formal signoff_eco_quick
ci: macro_libs
	$(MAKE) -k -j2 signoff_quick ci_layout

ci_layout: macro_libs
	$(MAKE) -k -j1 $(CI_LAYOUT)

# every bench run in the simulator, from the runs listed in design.json
SIM_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
SIM_RUNS  = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
sim:
	$(call simulate,build/sim)

# ordering models, outside CI
include model/model.mk

# proofs that the surviving mutants change no output
include formal/formal.mk

# scan shift and four-state reset simulations; CI runs the chains of the placed netlist
include scripts/sim_checks.mk
scan_checks_placed: $(FLOW_DIR)/5_scan_stitch.odb
	$(MAKE) scan_shift scan_shift_fault SCAN_NETLIST=$(FLOW_DIR)/5_scan_stitch.v SIM_CHECKS_DIR=build/sim_checks/placed

# synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/config.mk
	$(call synthesize,$(SYNTH_DIR))

# layout stages, each restarting from the database of the one before
floorplan: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(LOAD)
	mkdir -p $(FLOW_DIR)
	$(call layout_stage,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

power_grid: $(FLOW_DIR)/2_power_grid.odb
$(FLOW_DIR)/2_power_grid.odb: $(FLOW_DIR)/1_floorplan.odb flow/power_grid.tcl $(LOAD)
	$(call layout_stage,flow/power_grid.tcl,$(FLOW_DIR)/2_power_grid.log)

scan_swap: $(FLOW_DIR)/3_scan_swap.odb
$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/2_power_grid.odb flow/scan_swap.tcl $(LOAD)
	$(call layout_stage,flow/scan_swap.tcl,$(FLOW_DIR)/3_scan_swap.log)

place: $(FLOW_DIR)/4_global_place.odb
$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/3_scan_swap.odb flow/global_place.tcl $(LOAD)
	$(call layout_stage,flow/global_place.tcl,$(FLOW_DIR)/4_global_place.log)
	grep -E "^worst slack|^tns|^Design area" $(FLOW_DIR)/4_global_place.log

scan_stitch: $(FLOW_DIR)/5_scan_stitch.odb
$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/4_global_place.odb flow/scan_stitch.tcl $(LOAD)
	$(call layout_stage,flow/scan_stitch.tcl,$(FLOW_DIR)/5_scan_stitch.log)
	grep -E "^scan stitch|^worst slack|^tns" $(FLOW_DIR)/5_scan_stitch.log

clock_tree: $(FLOW_DIR)/6_clock_tree.odb
$(FLOW_DIR)/6_clock_tree.odb: $(FLOW_DIR)/5_scan_stitch.odb flow/clock_tree.tcl $(LOAD)
	$(call layout_stage,flow/clock_tree.tcl,$(FLOW_DIR)/6_clock_tree.log)
	grep -E "^macro clock|^macro lead|^worst slack|^tns" $(FLOW_DIR)/6_clock_tree.log

global_route: $(FLOW_DIR)/7_global_route.odb
$(FLOW_DIR)/7_global_route.odb: $(FLOW_DIR)/6_clock_tree.odb flow/global_route.tcl $(LOAD)
	$(call layout_stage,flow/global_route.tcl,$(FLOW_DIR)/7_global_route.log)
	grep -E "^worst slack|^tns|overflow" $(FLOW_DIR)/7_global_route.log

detail_route: $(FLOW_DIR)/8_detail_route.odb
$(FLOW_DIR)/8_detail_route.odb: $(FLOW_DIR)/7_global_route.odb flow/detail_route.tcl $(LOAD)
	$(call layout_stage,flow/detail_route.tcl,$(FLOW_DIR)/8_detail_route.log)
	grep -E "^open wiring|violations" $(FLOW_DIR)/8_detail_route.log | tail -3

final: $(FLOW_DIR)/9_final.gds
$(FLOW_DIR)/9_final.odb: $(FLOW_DIR)/8_detail_route.odb flow/final.tcl tools/timing_report.tcl $(LOAD)
	$(call layout_stage,flow/final.tcl,$(FLOW_DIR)/9_final.log)
	grep -E "^open wiring|^worst slack|^tns" $(FLOW_DIR)/9_final.log

# the GDS, streamed from the final DEF with the open layout tools
PYTHON_EXE ?= /opt/eda/bin/python
$(FLOW_DIR)/9_final.gds: $(FLOW_DIR)/9_final.odb scripts/merge_gds.py
	GDS_VARIANTS="$(GDS_VARIANTS)" $(PYTHON_EXE) scripts/merge_gds.py $(FLOW_DIR)/9_final.def $@

# sign-off inputs: the SRAM views without internal power, and the bump feed points
# of the final grid, which signoff/power_sources.toml holds
macro_libs: $(addprefix build/macros/,$(addsuffix .lib,$(MACROS)))
build/macros/%.lib: scripts/macro_liberty.py
	python3 scripts/macro_liberty.py build/macros $(LIB_DIR)/$*.lib

power_sources: $(FLOW_DIR)/9_final.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/9_final.def signoff/power_sources.toml
	git diff --exit-code signoff/power_sources.toml

# the whole sign-off on the final layout, then the project's own checks on it,
# every one of them even when the sign-off or another check fails
OWN_CHECKS = check_layout_final check_layout_final_faults check_sram_lead check_sram_lead_fault \
             check_sram_lead_cannot_run scan_shift scan_shift_fault reset_x reset_x_fault
# SIGNOFF_FLAGS passes --record or --release to the sign-off run.
SIGNOFF_FLAGS ?=
signoff_base: final macro_libs power_sources
	signoff run signoff/tss.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/tss; status=$$?; \
	$(MAKE) -k $(OWN_CHECKS); own=$$?; $(MAKE) reset_x RESET_NETLIST=$(FLOW_DIR)/9_final.v \
	  SIM_CHECKS_DIR=build/sim_checks/final || own=1; \
	[ $$status -eq 0 ] && [ $$own -eq 0 ]

# release 1.1, then the ECO on it, each signed off with its own checks
signoff:
	$(MAKE) signoff_base; base=$$?; $(MAKE) signoff_eco; eco=$$?; \
	[ $$base -eq 0 ] && [ $$eco -eq 0 ]

# equivalence of the placed and stitched netlist with the RTL, in functional mode
equiv: $(EQUIV_DIR)/passed
$(EQUIV_DIR)/passed: $(FLOW_DIR)/5_scan_stitch.odb
	$(call prove,$(FLOW_DIR)/5_scan_stitch_functional.v,$(SYNTH_DIR)/stages,$(EQUIV_DIR))
	touch $@

# sign-off: the quick groups, and constraints and taps on the placed layout
signoff_quick: macro_libs
	signoff run signoff/tss.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/quick

early: $(FLOW_DIR)/5_scan_stitch.odb macro_libs
	signoff run signoff/tss.toml -j $(THREADS) --early $(FLOW_DIR)/5_scan_stitch.def --out $(SIGNOFF_DIR)/early

# floorplan, layout and scan targets, each check also on layouts with known faults
include scripts/layout_checks.mk

# hand-off views from the final layout and its sign-off run, each with a check
include scripts/handoff.mk

# the functional ECO on the final layout, and its sign-off
include eco/eco.mk

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(SIGNOFF_DIR)/quick $(SIGNOFF_DIR)/early
