# Asabra-TSS build: synthesis, layout through global placement, and checks

include flow/config.mk

# A speed grade's own settings, with GRADE=NAME: grade/NAME.mk
GRADE ?=
ifneq ($(GRADE),)
include grade/$(GRADE).mk
endif
include tools/tools.mk

export FLOW_HOME
DESIGN_JSON ?= design.json
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CONSTRAINTS  = $(wildcard constraints/*)
SYNTH_DIR   ?= build/synth
FLOW_DIR    ?= build/flow
SIGNOFF_DIR  = build/signoff
EQUIV_DIR   ?= build/equiv
export RESULTS_DIR   = $(FLOW_DIR)
export SYNTH_NETLIST = $(SYNTH_DIR)/tss.v
GRADE_SETTINGS = $(if $(GRADE),grade/$(GRADE).mk)
LOAD         = flow/load.tcl flow/config.mk $(GRADE_SETTINGS) $(CONSTRAINTS)

PHONY_CI = ci ci_revc ci_revc_800 ci_w_900 ci_w_800 ci_w_layout
.PHONY: sim $(PHONY_CI) synth floorplan power_grid scan_swap place spares scan_stitch clock_tree global_route \
        detail_route final macro_libs power_sources signoff equiv early signoff_quick \
        scan_checks_placed clean
.DELETE_ON_ERROR:

# Six lanes run side by side, each one target after another in its own make.
# The shipped parts are release 1.7's two layouts, revision C (the phone part)
# and derivative W. Each is placed through scan stitching, its stitched netlist
# is proved equal to its RTL, and each bin's constraints and taps are judged
# on its placed DEF. Each bin's bench has a lane, since a bench build takes
# several minutes, and revision C's 900 MHz bin adds mutants and coverage.
CI_REVC     = revc_stitch revc_placed revc_check_placed revc_placed_faults revc_scan_checks revc_reset
CI_REVC_800 = signoff_c_quick formal grade_proofs grade_proofs_fault grade_row_product grade_row_product_fault \
              signoff_passed_fault
CI_W_900    = signoff_900_w_quick w_bench_fault
CI_W_800    = signoff_w_800_quick revc_bench_fault evict_bench_fault
CI_W_LAYOUT = w_check_placed w_placed w_check_placed_faults
# The patched copies are made before the lanes start, since several lanes
# need them and would otherwise copy them at once.
ci: macro_libs eco_src eco2_src w_src
	$(MAKE) -k -j6 signoff_900_c_quick ci_revc ci_revc_800 ci_w_900 ci_w_800 ci_w_layout

ci_revc: macro_libs
	$(MAKE) -k -j1 $(CI_REVC)

ci_revc_800: macro_libs
	$(MAKE) -k -j1 $(CI_REVC_800)

ci_w_900: macro_libs
	$(MAKE) -k -j1 $(CI_W_900)

ci_w_800: macro_libs
	$(MAKE) -k -j1 $(CI_W_800)

ci_w_layout: macro_libs
	$(MAKE) -k -j1 $(CI_W_LAYOUT)

# every bench run in the simulator, from the runs listed in design.json
SIM_FILES    = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))')
SIM_INCLUDES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["inc"]))')
SIM_DEFINES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"].get("defines", [])))')
SIM_RUNS     = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
SIM_DIR ?= build/sim
sim:
	$(call simulate,$(SIM_DIR))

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
$(SYNTH_NETLIST): $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/config.mk $(GRADE_SETTINGS)
	$(call synthesize,$(SYNTH_DIR))

# A speed grade's pins, taken from the final DEF of the part that it replaces
ifneq ($(REFERENCE_PINS_DEF),)
$(REFERENCE_PINS): $(REFERENCE_PINS_DEF) scripts/pins_from_def.py
	@mkdir -p $(dir $@)
	python3 scripts/pins_from_def.py $(REFERENCE_PINS_DEF) -o $@
endif

# layout stages, each restarting from the database of the one before
# A part with an outline of its own names its floorplan script in its settings.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
floorplan: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(FLOORPLAN_SCRIPT) $(LOAD) $(REFERENCE_PINS)
	mkdir -p $(FLOW_DIR)
	$(call layout_stage,$(FLOORPLAN_SCRIPT),$(FLOW_DIR)/1_floorplan.log)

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

# spare cells, in a build whose settings set SPARES
spares: $(FLOW_DIR)/4_spares.odb
$(FLOW_DIR)/4_spares.odb: $(FLOW_DIR)/4_global_place.odb flow/spares.tcl $(LOAD)
	$(call layout_stage,flow/spares.tcl,$(FLOW_DIR)/4_spares.log)
	grep -E "^spares|^revision|^worst slack" $(FLOW_DIR)/4_spares.log

SPARES ?=
STITCH_START = $(if $(SPARES),4_spares,4_global_place)
scan_stitch: $(FLOW_DIR)/5_scan_stitch.odb
$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/$(STITCH_START).odb flow/scan_stitch.tcl $(LOAD)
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

# A metal-only revision (METAL_ONLY in its settings) makes its final layout by
# its own edit stages, so these two rules must not add the full flow to it.
PYTHON_EXE ?= /opt/eda/bin/python
METAL_ONLY ?=
ifeq ($(METAL_ONLY),)
final: $(FLOW_DIR)/9_final.gds
$(FLOW_DIR)/9_final.odb: $(FLOW_DIR)/8_detail_route.odb flow/final.tcl tools/timing_report.tcl $(LOAD)
	$(call layout_stage,flow/final.tcl,$(FLOW_DIR)/9_final.log)
	grep -E "^open wiring|^worst slack|^tns" $(FLOW_DIR)/9_final.log

# the GDS, streamed from the final DEF with the open layout tools
$(FLOW_DIR)/9_final.gds: $(FLOW_DIR)/9_final.odb scripts/merge_gds.py
	GDS_VARIANTS="$(GDS_VARIANTS)" $(PYTHON_EXE) scripts/merge_gds.py $(FLOW_DIR)/9_final.def $@
endif

# two streams of one final DEF must give the same GDS bytes
include scripts/gds_repeat.mk

# sign-off inputs: the SRAM views without internal power, and the bump feed points
# of the final grid, which signoff/power_sources.toml holds. A part with an
# outline of its own keeps its feed points in a file of its own.
POWER_SOURCES ?= signoff/power_sources.toml
macro_libs: $(addprefix build/macros/,$(addsuffix .lib,$(MACROS)))
build/macros/%.lib: scripts/macro_liberty.py
	python3 scripts/macro_liberty.py build/macros $(LIB_DIR)/$*.lib

power_sources: $(FLOW_DIR)/9_final.odb
	git ls-files --error-unmatch $(POWER_SOURCES) > /dev/null
	python3 scripts/power_sources.py $(FLOW_DIR)/9_final.def $(POWER_SOURCES)
	git diff --exit-code $(POWER_SOURCES)

# the whole sign-off on the final layout, then the project's own checks on it,
# every one of them even when the sign-off or another check fails
OWN_CHECKS = check_layout_final check_layout_final_faults check_sram_lead check_sram_lead_fault \
             check_sram_lead_cannot_run scan_shift scan_shift_fault reset_x reset_x_fault
# SIGNOFF_FLAGS passes --record or --release to the sign-off run, and
# SIGNOFF_THREADS its thread count, which THREADS gives unless set. Layout
# stages keep THREADS, since their results can change with it.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= $(THREADS)
# Release 1.7: revision C's layout and derivative W's, each signed off in the
# 900 MHz bin and in the 800 MHz bin, each followed by the project's own
# checks on it. An open item exits 0, so each configuration must also report
# PASS. The targets of releases 1.1 to 1.6 run at 80c0cfa.
signoff:
	$(MAKE) signoff_900_c; c_fast=$$?; $(MAKE) signoff_c; c_slow=$$?; $(MAKE) -k revc_checks; c_own=$$?; \
	$(MAKE) signoff_900_w; w_fast=$$?; $(MAKE) signoff_w_800; w_slow=$$?; $(MAKE) -k w_checks; w_own=$$?; \
	[ $$c_fast -eq 0 ] && [ $$c_slow -eq 0 ] && [ $$c_own -eq 0 ] && \
	[ $$w_fast -eq 0 ] && [ $$w_slow -eq 0 ] && [ $$w_own -eq 0 ]

# the verdict of a sign-off run from its report: $(call signoff_passed,OUT_DIR)
signoff_passed = scripts/signoff_passed.sh $(1)

# The verdict check must refuse a report whose verdict is OPEN.
.PHONY: signoff_passed_fault
signoff_passed_fault:
	@mkdir -p build/signoff_passed_fault
	@printf '{"verdict": "OPEN"}\n' > build/signoff_passed_fault/report.json
	@if $(call signoff_passed,build/signoff_passed_fault); then \
	  echo "signoff passed fault: FAIL, an OPEN verdict was taken as a pass"; exit 1; fi
	@echo "signoff passed fault: an OPEN verdict fails, as it must"

# Setup endpoints of the functional mode at SS under a slack cut (ps), grouped
# by the registers or ports at their ends, on a routed layout and its SPEF
PATHS_LAYOUT ?= $(FLOW_DIR)/9_final.odb
PATHS_SPEF   ?= $(SIGNOFF_DIR)/tss/parasitics/SS.spef
PATHS_CUT    ?= 56
PATHS_DIR    ?= $(FLOW_DIR)/paths
.PHONY: path_families
path_families: export PATHS_ODB = $(PATHS_LAYOUT)
path_families: export PATHS_SPEF := $(PATHS_SPEF)
path_families: export PATHS_CUT := $(PATHS_CUT)
path_families: export PATHS_OUT = $(PATHS_DIR)/endpoints.txt
path_families:
	@mkdir -p $(PATHS_DIR)
	$(call layout_stage,flow/path_families.tcl,$(PATHS_DIR)/path_families.log)
	@grep "^path families" $(PATHS_DIR)/path_families.log
	python3 scripts/path_families.py $(PATHS_DIR)/endpoints.txt > $(PATHS_DIR)/families.txt
	@cat $(PATHS_DIR)/families.txt

# Hold cells of the final layout, grouped by the paths that they lengthen
HOLD_CELLS_DIR ?= $(FLOW_DIR)/hold_cells
.PHONY: hold_cells
hold_cells: export HOLD_CELLS_ODB = $(FLOW_DIR)/9_final.odb
hold_cells: export HOLD_CELLS_OUT = $(HOLD_CELLS_DIR)/cells.txt
hold_cells:
	@mkdir -p $(HOLD_CELLS_DIR)
	$(call layout_stage,flow/hold_cells.tcl,$(HOLD_CELLS_DIR)/hold_cells.log)
	python3 scripts/hold_cells.py $(HOLD_CELLS_DIR)/cells.txt > $(HOLD_CELLS_DIR)/groups.txt
	@cat $(HOLD_CELLS_DIR)/groups.txt

# equivalence of the synthesized netlist with the RTL
PROVE_NETLIST ?= $(SYNTH_NETLIST)
PROVE_STAGES  ?= $(SYNTH_DIR)/stages
PROVE_DIR     ?= $(SYNTH_DIR)/equiv
.PHONY: prove_synth
prove_synth: PROVE_REMOVE_PORTS =
prove_synth:
	$(call prove,$(PROVE_NETLIST),$(PROVE_STAGES),$(PROVE_DIR))

# equivalence of the placed and stitched netlist with the RTL, in functional mode
equiv: $(EQUIV_DIR)/passed
$(EQUIV_DIR)/passed: $(FLOW_DIR)/5_scan_stitch.odb
	$(call prove,$(FLOW_DIR)/5_scan_stitch_functional.v,$(SYNTH_DIR)/stages,$(EQUIV_DIR))
	touch $@

# sign-off: the quick groups, and each configuration's constraints and taps on the placed layout
signoff_quick: macro_libs
	signoff run signoff/tss.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/quick

EARLY_CONFIGS ?= signoff/tss.toml
early: $(FLOW_DIR)/5_scan_stitch.odb macro_libs
	@failed=0; for config in $(EARLY_CONFIGS); do \
	  signoff run $$config -j $(THREADS) --early $(FLOW_DIR)/5_scan_stitch.def \
	    --out $(SIGNOFF_DIR)/$$(basename $$config .toml).early || failed=1; \
	done; exit $$failed

# floorplan, layout and scan targets, each check also on layouts with known faults
include scripts/layout_checks.mk

# hand-off views from the final layout and its sign-off run, each with a check
include scripts/handoff.mk

# spare cells of a build that has them
include scripts/spares.mk

# patched copies of the RTL and bench that the shipped parts are built from
include eco/sources.mk

# The version field must stay logic fed by the revision cells: checked on a
# netlist (revision C's synthesized one by default, the routed ones in the own
# checks), and seen failing on a copy with the field folded to constants.
REVISION_NETLIST ?= build/revc/synth/tss.v
REVISION_VERSION ?= 3
REVISION_FAULT_DIR = build/revision_fault
REVISION_MODELS   = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
check_revision: $(if $(filter build/revc/synth/tss.v,$(REVISION_NETLIST)),revc_synth)
	python3 scripts/check_revision.py $(REVISION_NETLIST) $(REVISION_MODELS) --version $(REVISION_VERSION)

check_revision_fault: $(if $(filter build/revc/synth/tss.v,$(REVISION_NETLIST)),revc_synth)
	@mkdir -p $(REVISION_FAULT_DIR)
	python3 tests/cases/fold_revision.py $(REVISION_NETLIST) $(REVISION_FAULT_DIR)/folded.v
	@if python3 scripts/check_revision.py $(REVISION_FAULT_DIR)/folded.v $(REVISION_MODELS) \
	    --version $(REVISION_VERSION) > $(REVISION_FAULT_DIR)/check.log; then \
	  cat $(REVISION_FAULT_DIR)/check.log; echo "revision fault: FAIL, a folded field passed"; exit 1; fi
	@grep "^FAIL" $(REVISION_FAULT_DIR)/check.log | head -2
	@echo "revision fault: the folded field fails, as it must"

# revision C, release 1.7: the phone part laid out anew
include revc/revc.mk

# derivative W, release 1.7: the same function in a landscape outline
include derivative/w.mk

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(SIGNOFF_DIR)/quick $(SIGNOFF_DIR)/early
