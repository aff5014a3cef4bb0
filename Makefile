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

.PHONY: sim ci ci_layout ci_configs ci_revb ci_revb1 ci_w synth floorplan power_grid scan_swap place spares scan_stitch clock_tree global_route \
        detail_route final macro_libs power_sources signoff signoff_1_3 signoff_1_4 signoff_1_5 signoff_base equiv early signoff_quick \
        scan_checks_placed clean
.DELETE_ON_ERROR:

# The quick sign-off groups, mutants most of all, run beside the layout checks,
# which run one after another in their own make.
CI_LAYOUT = scan_stitch equiv early check_floorplan check_floorplan_faults check_layout_faults \
            check_layout_cannot_run scan_checks_placed reset_x reset_x_fault formal \
            grade_proofs grade_proofs_fault grade_row_product grade_row_product_fault signoff_passed_fault
# ECO 1's and the grade's quick groups run in a third lane, since their bench
# groups took about seven minutes each in the chain.
CI_CONFIGS = signoff_eco_quick signoff_grade_quick
# Revision B's two bins, its bench against the old IDCODE and its revision
# field run in a fourth.
CI_REVB = signoff_revb_quick revb_bench_fault check_revision check_revision_fault
# Revision B1's two bins, its bench against revision B's RTL and the edit
# step's planted fault run in a fifth.
CI_REVB1 = signoff_revb1_quick eco2_bench_fault eco2_edit_fault
# Derivative W's two bins, its bench against ECO 2's RTL and its placed
# layout's checks with their faults run in a sixth.
CI_W = signoff_w_quick w_bench_fault w_check_placed w_check_placed_faults
# The patched copies are made before the lanes start, since several lanes
# need them and would otherwise copy them at once.
ci: macro_libs eco_src eco2_src w_src
	$(MAKE) -k -j6 signoff_quick ci_layout ci_configs ci_revb ci_revb1 ci_w

ci_layout: macro_libs
	$(MAKE) -k -j1 $(CI_LAYOUT)

ci_configs: macro_libs
	$(MAKE) -k -j1 $(CI_CONFIGS)

ci_revb: macro_libs
	$(MAKE) -k -j1 $(CI_REVB)

ci_revb1: macro_libs
	$(MAKE) -k -j1 $(CI_REVB1)

ci_w: macro_libs
	$(MAKE) -k -j1 $(CI_W)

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
ifneq ($(REFERENCE_PINS),)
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
# SIGNOFF_FLAGS passes --record or --release to the sign-off run.
SIGNOFF_FLAGS ?=
signoff_base: final macro_libs power_sources
	signoff run signoff/tss.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/tss; status=$$?; \
	$(MAKE) -k $(OWN_CHECKS); own=$$?; $(MAKE) reset_x RESET_NETLIST=$(FLOW_DIR)/9_final.v \
	  SIM_CHECKS_DIR=build/sim_checks/final || own=1; \
	[ $$status -eq 0 ] && [ $$own -eq 0 ]

# Release 1.6: derivative W's layout signed off in the 900 MHz bin and in the
# 800 MHz bin, then the project's own checks on it. An open item exits 0, so
# each configuration must also report PASS.
signoff:
	$(MAKE) signoff_900_w; fast=$$?; $(MAKE) signoff_w_800; slow=$$?; $(MAKE) -k w_checks; own=$$?; \
	[ $$fast -eq 0 ] && [ $$slow -eq 0 ] && [ $$own -eq 0 ]

# Release 1.5: revision B1's layout in both bins, with its own checks
signoff_1_5:
	$(MAKE) signoff_900_b1; fast=$$?; $(MAKE) signoff_b1; slow=$$?; $(MAKE) -k revb1_checks; own=$$?; \
	[ $$fast -eq 0 ] && [ $$slow -eq 0 ] && [ $$own -eq 0 ]

# Release 1.4: revision B's layout in both bins, with its own checks
signoff_1_4:
	$(MAKE) signoff_900_b; fast=$$?; $(MAKE) signoff_b; slow=$$?; $(MAKE) -k revb_checks; own=$$?; \
	[ $$fast -eq 0 ] && [ $$slow -eq 0 ] && [ $$own -eq 0 ]

# Releases 1.1, 1.2 (the ECO on 1.1) and 1.3 (the 900 MHz grade), each signed
# off with its own checks, as make signoff ran them up to release 1.3
signoff_1_3:
	$(MAKE) signoff_base; base=$$?; $(MAKE) signoff_eco; eco=$$?; $(MAKE) signoff_grade; grade=$$?; \
	$(call signoff_passed,$(SIGNOFF_DIR)/tss) || base=1; \
	$(call signoff_passed,$(SIGNOFF_DIR)/tss_$(ECO)) || eco=1; \
	$(call signoff_passed,$(SIGNOFF_DIR)/tss_900) || grade=1; \
	[ $$base -eq 0 ] && [ $$eco -eq 0 ] && [ $$grade -eq 0 ]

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

# sign-off: the quick groups, and constraints and taps on the placed layout
signoff_quick: macro_libs
	signoff run signoff/tss.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/quick

early: $(FLOW_DIR)/5_scan_stitch.odb macro_libs
	signoff run signoff/tss.toml -j $(THREADS) --early $(FLOW_DIR)/5_scan_stitch.def --out $(SIGNOFF_DIR)/early

# floorplan, layout and scan targets, each check also on layouts with known faults
include scripts/layout_checks.mk

# hand-off views from the final layout and its sign-off run, each with a check
include scripts/handoff.mk

# spare cells of a build that has them
include scripts/spares.mk

# the functional ECO on the final layout, and its sign-off
include eco/eco.mk

# The 900 MHz grade, laid out anew in its own build folder with its own
# settings (grade/tss_900.mk), by the same stage scripts, from the patched
# copies of release 1.2's RTL with the grade's define
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=tss_900
GRADE_OUT  = $(SIGNOFF_DIR)/tss_900
.PHONY: grade grade_synth grade_sim grade_formal grade_equiv grade_equiv_fault grade_checks signoff_grade signoff_grade_quick

grade: eco eco_src macro_libs
	$(GRADE_MAKE) final

grade_synth: eco_src
	$(GRADE_MAKE) synth

grade_sim: eco_src
	$(GRADE_MAKE) sim

grade_formal: eco_src
	$(GRADE_MAKE) formal

# The grade's netlist is proved against the RTL with the define, and release
# 1.2's netlist, synthesized without it, must fail the same proof.
grade_equiv: grade_synth
	$(GRADE_MAKE) prove_synth

grade_equiv_fault: grade_synth eco_synth
	@if $(GRADE_MAKE) prove_synth PROVE_NETLIST=$(ECO_SYNTH) PROVE_STAGES=$(ECO_DIR)/synth/stages \
	    PROVE_DIR=build/tss_900/equiv_fault > build/tss_900/equiv_fault.log 2>&1; then \
	  echo "grade equivalence fault: FAIL, release 1.2's netlist passed the grade's proof"; exit 1; fi
	@grep -q "Verdict:" build/tss_900/equiv_fault.log \
	  || { tail -5 build/tss_900/equiv_fault.log; echo "grade equivalence fault: FAIL, the proof did not run"; exit 1; }
	@grep -o "Verdict: [A-Z]*[^;]*" build/tss_900/equiv_fault.log | head -1
	@echo "grade equivalence fault: release 1.2's netlist does not pass the grade's proof, as it must"

# the grade's whole sign-off, then the project's own checks on its layout
signoff_grade: eco grade
	$(GRADE_MAKE) power_sources
	signoff run signoff/tss_900.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(GRADE_OUT); status=$$?; \
	$(call signoff_passed,$(GRADE_OUT)) || status=1; \
	$(MAKE) -k grade_checks; own=$$?; \
	[ $$status -eq 0 ] && [ $$own -eq 0 ]

grade_checks: eco_src macro_libs
	@failed=0; \
	$(GRADE_MAKE) -k $(OWN_CHECKS) formal grade_row_product grade_mutants || failed=1; \
	$(GRADE_MAKE) reset_x RESET_NETLIST=build/tss_900/flow/9_final.v \
	  SIM_CHECKS_DIR=build/tss_900/sim_checks/final || failed=1; \
	exit $$failed

# hand-off views of the grade's layout, from its sign-off run
.PHONY: grade_handoff
grade_handoff:
	$(GRADE_MAKE) handoff handoff_checks handoff_faults $(HANDOFF_GRADE_ARGS)

# in CI: the grade configuration's lock and design checks, and its bench
signoff_grade_quick: eco_src macro_libs
	signoff run signoff/tss_900.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_DIR)/tss_900_quick

# Revision B: one base layout for both bins, with spare cells and the revision
# cells, laid out in its own build folder with its own settings (grade/revb.mk)
# by the grade's stage scripts and the spare stage. tss_900_b and tss_b judge
# the same layout at 1,111 ps and 1,250 ps.
REVB_MAKE = $(MAKE) --no-print-directory GRADE=revb
REVB_DIR  = build/revb
.PHONY: revb revb_synth revb_sim revb_bench_fault revb_equiv check_revision check_revision_fault \
        check_spares check_spares_fault revb_checks signoff_b signoff_900_b revb_handoff signoff_revb_quick

revb: eco eco_src macro_libs
	$(REVB_MAKE) final

revb_synth: eco_src
	$(REVB_MAKE) synth

revb_sim: eco_src
	$(REVB_MAKE) sim

# Revision B's RTL must fail the bench that expects the first releases' IDCODE.
revb_bench_fault: eco_src
	@mkdir -p $(REVB_DIR)/bench_fault
	@if $(REVB_MAKE) sim SIM_DEFINES= SIM_RUNS=+test=resets SIM_DIR=$(REVB_DIR)/bench_fault; then \
	  echo "bench IDCODE fault: FAIL, the bench took 32'h1A5B_0001 for 32'h0A5B_0001"; exit 1; fi
	@grep -q "IDCODE reads 1a5b0001" $(REVB_DIR)/bench_fault/test_resets.log \
	  || { tail -5 $(REVB_DIR)/bench_fault/test_resets.log; echo "bench IDCODE fault: FAIL, the run failed elsewhere"; exit 1; }
	@echo "bench IDCODE fault: the bench with the old IDCODE fails on revision B, as it must"

revb_equiv: revb_synth
	$(REVB_MAKE) prove_synth

# The version field must stay logic fed by the revision cells: checked on a
# netlist (synthesized by default, the routed one in revb_checks), and seen
# failing on a copy with the field folded to constants.
REVISION_NETLIST ?= $(REVB_DIR)/synth/tss.v
REVISION_VERSION ?= 1
REVISION_MODELS   = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
check_revision: $(if $(filter $(REVB_DIR)/synth/tss.v,$(REVISION_NETLIST)),revb_synth)
	python3 scripts/check_revision.py $(REVISION_NETLIST) $(REVISION_MODELS) --version $(REVISION_VERSION)

check_revision_fault: $(if $(filter $(REVB_DIR)/synth/tss.v,$(REVISION_NETLIST)),revb_synth)
	@mkdir -p $(REVB_DIR)/revision_fault
	python3 tests/cases/fold_revision.py $(REVISION_NETLIST) $(REVB_DIR)/revision_fault/folded.v
	@if python3 scripts/check_revision.py $(REVB_DIR)/revision_fault/folded.v $(REVISION_MODELS) \
	    --version $(REVISION_VERSION) > $(REVB_DIR)/revision_fault/check.log; then \
	  cat $(REVB_DIR)/revision_fault/check.log; echo "revision fault: FAIL, a folded field passed"; exit 1; fi
	@grep "^FAIL" $(REVB_DIR)/revision_fault/check.log | head -2
	@echo "revision fault: the folded field fails, as it must"

# the project's own checks on revision B's layout
revb_checks: eco_src macro_libs
	@failed=0; \
	$(REVB_MAKE) -k $(OWN_CHECKS) check_spares check_spares_fault || failed=1; \
	$(MAKE) -k check_revision check_revision_fault REVISION_NETLIST=$(REVB_DIR)/flow/9_final.v || failed=1; \
	$(REVB_MAKE) reset_x RESET_NETLIST=$(REVB_DIR)/flow/9_final.v \
	  SIM_CHECKS_DIR=$(REVB_DIR)/sim_checks/final || failed=1; \
	exit $$failed

# each bin's whole sign-off of the one layout
signoff_900_b: revb
	$(REVB_MAKE) power_sources
	signoff run signoff/tss_900_b.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/tss_900_b; status=$$?; \
	$(call signoff_passed,$(SIGNOFF_DIR)/tss_900_b) || status=1; \
	[ $$status -eq 0 ]

signoff_b: revb
	$(REVB_MAKE) power_sources
	signoff run signoff/tss_b.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/tss_b; status=$$?; \
	$(call signoff_passed,$(SIGNOFF_DIR)/tss_b) || status=1; \
	[ $$status -eq 0 ]

# hand-off views of revision B for each bin, from that bin's sign-off run
.PHONY: revb_handoff
revb_handoff:
	$(REVB_MAKE) handoff handoff_checks handoff_faults $(HANDOFF_REVB_ARGS)
	$(REVB_MAKE) handoff handoff_checks handoff_faults $(HANDOFF_REVB_800_ARGS)

# the metal-only rehearsal of the revision cells, never released
include eco/rehearsal.mk

# ECO 2, metal-only on revision B: revision B1, release 1.5
include eco/eco2.mk

# derivative W, release 1.6: release 1.5's function in a landscape outline
include derivative/w.mk

# in CI: each bin's lock and design checks, and its bench
signoff_revb_quick: eco_src macro_libs
	signoff run signoff/tss_900_b.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_DIR)/tss_900_b_quick; a=$$?; \
	signoff run signoff/tss_b.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_DIR)/tss_b_quick; b=$$?; \
	[ $$a -eq 0 ] && [ $$b -eq 0 ]

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(SIGNOFF_DIR)/quick $(SIGNOFF_DIR)/early
