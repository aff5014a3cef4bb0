# ECO 2 on revision B (revision B1, release 1.5): AXI_CACHE, CONFIG register 4,
# made with revision B's spare cells and metal alone. The RTL, reference model
# and bench changes are patches in eco/eco2/, applied to a copy of revision B's
# sources; rtl/ and tb/ stay as released.

ECO2_DIR     = build/eco2
ECO2_SRC     = $(ECO2_DIR)/src
ECO2_PATCHES = $(wildcard eco/eco2/*.patch)
REVB1_MAKE   = $(MAKE) --no-print-directory GRADE=revb1
REVB1_DIR    = build/revb1

.PHONY: eco2_src eco2_synth eco2_sim

# patched copies of revision B's RTL and bench (release 1.2's patched copies)
eco2_src: $(ECO2_SRC)/patched
$(ECO2_SRC)/patched: $(ECO_SRC)/patched $(ECO2_PATCHES)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

# resynthesis of the patched RTL with revision B's script and settings
eco2_synth: eco2_src
	$(REVB1_MAKE) synth

eco2_sim: eco2_src
	$(REVB1_MAKE) sim

# simulator files of revision B1's bench, and the same with revision B's RTL
ECO2_SIM_FILES  = $(shell python3 -c 'import json; d = json.load(open("grade/tss_900_b1.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
ECO2_FAULT_DIR  = $(REVB1_DIR)/bench_fault
ECO2_FAULT_LOG  = $(ECO2_FAULT_DIR)/test_config.log
ECO2_REFUSED    = CONFIG of register_number 4 value 000000000f answered
ECO2_OLD_CACHE  = with cache 0011, expected AXI_CACHE 1111

.PHONY: eco2_bench_fault eco2_mutants

# The patched bench must fail on revision B's RTL, which refuses register 4
# and sends 4'b0011 on every burst.
eco2_bench_fault: eco2_src
	@mkdir -p $(ECO2_FAULT_DIR)
	@if $(REVB1_MAKE) sim SIM_FILES="$(subst $(ECO2_SRC)/rtl/,$(ECO_SRC)/rtl/,$(ECO2_SIM_FILES))" \
	    SIM_RUNS=+test=config SIM_DIR=$(ECO2_FAULT_DIR); then \
	  echo "ECO 2 bench fault: FAIL, the patched bench passed revision B's RTL"; exit 1; fi
	@grep -q "$(ECO2_REFUSED)" $(ECO2_FAULT_LOG) && grep -q "$(ECO2_OLD_CACHE)" $(ECO2_FAULT_LOG) \
	  || { tail -5 $(ECO2_FAULT_LOG); echo "ECO 2 bench fault: FAIL, the run failed elsewhere"; exit 1; }
	@grep -m 2 "$(ECO2_REFUSED)\|$(ECO2_OLD_CACHE)" $(ECO2_FAULT_LOG)
	@echo "ECO 2 bench fault: the patched bench fails on revision B's RTL, as it must"

# Mutants of ECO 2's RTL change, each a patch on the patched copy. The runs
# that hold the register's cases must pass on the copy as it is, and one of
# them must fail on every mutant with BENCH FAIL as its last line. A mutant
# whose copy does not build fails the target as well as a survivor does.
# No mutant drops the scratch term of the refusal alone: spills run from
# record 0 up, fills from the lowest spilled record, and a CONFIG waits for
# both, so scratch records are never spilled while no pixel record is.
ECO2_MUTANTS     = $(sort $(wildcard eco/eco2/mutants/*.patch))
ECO2_MUTANT_DIR  = $(ECO2_DIR)/mutants
ECO2_MUTANT_RUNS = +test=config +test=limits
eco2_mutants: eco2_src
	@rm -rf $(ECO2_MUTANT_DIR) && mkdir -p $(ECO2_MUTANT_DIR)
	@$(REVB1_MAKE) sim SIM_RUNS="$(ECO2_MUTANT_RUNS)" SIM_DIR=$(ECO2_MUTANT_DIR)/none > $(ECO2_MUTANT_DIR)/none.log 2>&1 \
	  || { cat $(ECO2_MUTANT_DIR)/none.log; echo "eco2 mutants: FAIL, a run fails with no mutant"; exit 1; }
	@[ -n "$(ECO2_MUTANTS)" ] || { echo "eco2 mutants: FAIL, no mutant in eco/eco2/mutants"; exit 1; }
	@failed=0; caught=0; total=0; printf '%-28s %-16s %s\n' mutant verdict "first error"; \
	for patch in $(ECO2_MUTANTS); do \
	  name=$$(basename $$patch .patch); dir=$(ECO2_MUTANT_DIR)/$$name; total=$$((total + 1)); \
	  mkdir -p $$dir && cp -r $(ECO2_SRC)/rtl $$dir/; \
	  if ! patch -s -p1 -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	    printf '%-28s %s\n' $$name "patch does not apply"; failed=1; continue; fi; \
	  verdict=survived; error=; \
	  for run in $(ECO2_MUTANT_RUNS); do \
	    log=$$dir/sim/$$(echo $$run | tr -d '+' | tr '=,' '__').log; \
	    $(REVB1_MAKE) sim SIM_FILES="$(subst $(ECO2_SRC)/rtl/,$$dir/rtl/,$(ECO2_SIM_FILES))" \
	      SIM_RUNS=$$run SIM_DIR=$$dir/sim > /dev/null 2>&1 && continue; \
	    if [ "$$(tail -1 $$log 2>/dev/null)" = "BENCH FAIL" ]; then \
	      verdict="caught ($${run#+test=})"; error=$$(grep -m 1 "^ERROR" $$log | cut -d' ' -f4- | cut -c1-90); \
	    else verdict="did not run"; error=$$(tail -1 $$log 2>/dev/null | cut -c1-90); fi; \
	    break; \
	  done; \
	  printf '%-28s %-16s %s\n' $$name "$$verdict" "$$error"; \
	  case "$$verdict" in caught*) caught=$$((caught + 1));; *) failed=1;; esac; \
	done; \
	echo "eco2 mutants: $$caught of $$total caught"; exit $$failed

# Metal-only edit of revision B's final layout. The stages run with revision
# B1's settings (make revb1), each saving its result in build/revb1/flow.
REVB1_FLOW   = $(REVB1_DIR)/flow
ECO2_START   = build/revb/flow/9_final.def
ECO2_SYNTH   = $(REVB1_DIR)/synth/tss.v
ECO2_PATCH   = eco/eco2/patch.txt
ECO2_LIBS    = $(LIB_FILES) $(MACRO_LIB_FILES)
ECO2_LOGIC   = python3 scripts/eco_logic.py compare --lib $(ECO2_LIBS) --directed eco/eco2/directed.txt
.PHONY: revb1 revb1_final

revb1: revb eco2_src macro_libs
	$(REVB1_MAKE) revb1_final

revb1_final: $(REVB1_FLOW)/9_final.gds

# Stage 0: every register's next state and every output of revision B's routed
# netlist against the resynthesized patched RTL. The points that differ are the
# cones that the patch must change.
$(REVB1_FLOW)/0_functional.v: export FUNCTIONAL_DEF = $(ECO2_START)
$(REVB1_FLOW)/0_functional.v: export FUNCTIONAL_NETLIST = $(REVB1_FLOW)/0_functional.v
$(REVB1_FLOW)/0_functional.v: $(ECO2_START) flow/functional_netlist.tcl $(LOAD)
	mkdir -p $(REVB1_FLOW)
	$(call layout_stage,flow/functional_netlist.tcl,$(REVB1_FLOW)/0_functional.log)

$(REVB1_FLOW)/0_compare.txt: $(REVB1_FLOW)/0_functional.v $(ECO2_SYNTH) scripts/eco_logic.py eco/eco2/directed.txt
	$(ECO2_LOGIC) $(REVB1_FLOW)/0_functional.v $(ECO2_SYNTH) -o $@.tmp > $(REVB1_FLOW)/0_compare.log 2>&1; \
	  status=$$?; [ $$status -le 1 ] && grep -q "^compared " $@.tmp || { cat $(REVB1_FLOW)/0_compare.log; exit 1; }
	mv $@.tmp $@
	grep -v "^new only" $@

# Stage 1: the patch on spare cells, assigned by distance, and the edits made.
# The edited netlist must then match the patched RTL's at every point.
$(REVB1_FLOW)/1_edits.txt: $(ECO2_PATCH) $(ECO2_START) scripts/eco_spares.py scripts/spare_report.py
	mkdir -p $(REVB1_FLOW)
	python3 scripts/eco_spares.py $(ECO2_PATCH) $(ECO2_START) --clusters $(SPARE_CLUSTERS) -o $@.tmp \
	  --used $(REVB1_FLOW)/spares_used.txt --map $(REVB1_FLOW)/spare_flops.txt \
	  --nets $(REVB1_FLOW)/1_nets.txt --report $(REVB1_FLOW)/1_spares.txt
	mv $@.tmp $@

$(REVB1_FLOW)/1_edit.def: export ECO_START_DEF = $(ECO2_START)
$(REVB1_FLOW)/1_edit.def: export ECO_EDITS = $(REVB1_FLOW)/1_edits.txt
$(REVB1_FLOW)/1_edit.def: export ECO_NETS = $(REVB1_FLOW)/1_nets.txt
$(REVB1_FLOW)/1_edit.def: export ECO_ROUTE_NETS = $(REVB1_FLOW)/1_route_nets.txt
$(REVB1_FLOW)/1_edit.def: export ECO_EDITED_DEF = $(REVB1_FLOW)/1_edit.def.tmp
$(REVB1_FLOW)/1_edit.def: export ECO_EDITED_NETLIST = $(REVB1_FLOW)/1_edit.v
$(REVB1_FLOW)/1_edit.def: export ECO_FUNCTIONAL_NETLIST = $(REVB1_FLOW)/1_functional.v
$(REVB1_FLOW)/1_edit.def: $(REVB1_FLOW)/1_edits.txt flow/eco_spares.tcl $(LOAD)
	$(call layout_stage,flow/eco_spares.tcl,$(REVB1_FLOW)/1_edit.log)
	grep "^eco" $(REVB1_FLOW)/1_edit.log
	mv $@.tmp $@

$(REVB1_FLOW)/1_compare.txt: $(REVB1_FLOW)/1_edit.def $(ECO2_SYNTH) scripts/eco_logic.py eco/eco2/directed.txt
	$(ECO2_LOGIC) $(REVB1_FLOW)/1_functional.v $(ECO2_SYNTH) --map $(REVB1_FLOW)/spare_flops.txt \
	  -o $@.tmp > $(REVB1_FLOW)/1_compare.log 2>&1 || { cat $(REVB1_FLOW)/1_compare.log; exit 1; }
	mv $@.tmp $@
	tail -1 $@

# Stage 2: only the changed nets are routed, every other net held, and spliced
# into the edited layout; a fresh session checks wiring and rules.
$(REVB1_FLOW)/2_route.def: export ECO_PLACED_DEF = $(REVB1_FLOW)/1_edit.def
$(REVB1_FLOW)/2_route.def: export ECO_ROUTE_NETS = $(REVB1_FLOW)/1_route_nets.txt
$(REVB1_FLOW)/2_route.def: export ECO_SCRATCH_DEF = $(REVB1_FLOW)/2_scratch.def
$(REVB1_FLOW)/2_route.def: export ECO_ROUTED_DEF = $(REVB1_FLOW)/2_splice.def
$(REVB1_FLOW)/2_route.def: $(REVB1_FLOW)/1_edit.def $(REVB1_FLOW)/1_compare.txt flow/eco_route.tcl \
                           flow/eco_check.tcl scripts/eco_splice.py $(LOAD)
	$(call layout_stage,flow/eco_route.tcl,$(REVB1_FLOW)/2_route.log)
	grep -E "^held nets|^routed nets" $(REVB1_FLOW)/2_route.log
	python3 scripts/eco_splice.py --nets $(REVB1_FLOW)/1_route_nets.txt --placed $(REVB1_FLOW)/1_edit.def \
	  --routed $(REVB1_FLOW)/2_scratch.def --start $(ECO2_START) -o $(REVB1_FLOW)/2_splice.def \
	  > $(REVB1_FLOW)/2_splice.log
	cat $(REVB1_FLOW)/2_splice.log
	$(call layout_stage,flow/eco_check.tcl,$(REVB1_FLOW)/2_check.log)
	mv $(REVB1_FLOW)/2_splice.def $@

# setup and hold of the start and of the routed edit, every mode, with the
# paths through the used spares
ECO2_USED_CELLS = $(shell awk '{ print $$1 }' $(REVB1_FLOW)/spares_used.txt 2>/dev/null)
$(REVB1_FLOW)/0_start_timing.log $(REVB1_FLOW)/2_timing.log: export ECO_REGISTERS = $(ECO2_USED_CELLS)
$(REVB1_FLOW)/0_start_timing.log: export ECO_TIMING_DEF = $(ECO2_START)
$(REVB1_FLOW)/0_start_timing.log: $(ECO2_START) $(REVB1_FLOW)/1_edits.txt flow/eco_timing.tcl $(LOAD)
	$(call layout_stage,flow/eco_timing.tcl,$@.tmp)
	mv $@.tmp $@
	grep "^eco timing" $@

$(REVB1_FLOW)/2_timing.log: export ECO_TIMING_DEF = $(REVB1_FLOW)/2_route.def
$(REVB1_FLOW)/2_timing.log: $(REVB1_FLOW)/2_route.def flow/eco_timing.tcl $(LOAD)
	$(call layout_stage,flow/eco_timing.tcl,$@.tmp)
	mv $@.tmp $@
	grep "^eco timing" $@

# Stage 9: the routed edit as it is, checked, with its netlist and GDS
$(REVB1_FLOW)/9_final.odb: private export RESULTS_DIR = $(REVB1_FLOW)
$(REVB1_FLOW)/9_final.odb: export ECO_ROUTED_DEF = $(REVB1_FLOW)/2_route.def
$(REVB1_FLOW)/9_final.odb: $(REVB1_FLOW)/2_route.def $(REVB1_FLOW)/2_timing.log $(REVB1_FLOW)/0_start_timing.log \
                           $(REVB1_FLOW)/0_compare.txt flow/eco_metal_final.tcl $(LOAD)
	$(call layout_stage,flow/eco_metal_final.tcl,$(REVB1_FLOW)/9_final.log)
	grep -E "^open wiring" $(REVB1_FLOW)/9_final.log

$(REVB1_FLOW)/9_final.gds: $(REVB1_FLOW)/9_final.odb scripts/merge_gds.py
	GDS_VARIANTS="$(GDS_VARIANTS)" $(PYTHON_EXE) scripts/merge_gds.py $(REVB1_FLOW)/9_final.def $@

# each bin's whole sign-off of the edited layout
.PHONY: signoff_900_b1 signoff_b1 revb1_checks revb1_chains revb1_handoff signoff_revb1_quick
signoff_900_b1: revb1 eco2_synth
	$(REVB1_MAKE) power_sources
	signoff run signoff/tss_900_b1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/tss_900_b1; status=$$?; \
	$(call signoff_passed,$(SIGNOFF_DIR)/tss_900_b1) || status=1; \
	[ $$status -eq 0 ]

signoff_b1: revb1 eco2_synth
	$(REVB1_MAKE) power_sources
	signoff run signoff/tss_b1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/tss_b1; status=$$?; \
	$(call signoff_passed,$(SIGNOFF_DIR)/tss_b1) || status=1; \
	[ $$status -eq 0 ]

# The project's own checks on the edited layout. The spare check takes the
# used list, the chains must be revision B's in order, and the revision field
# must read version 2 in the routed netlist.
REVB1_USED = $(REVB1_FLOW)/spares_used.txt
revb1_checks: eco2_src macro_libs
	@failed=0; \
	$(REVB1_MAKE) -k $(OWN_CHECKS) check_spares check_spares_fault check_spares_used_fault \
	  SPARES_USED=$(REVB1_USED) || failed=1; \
	$(MAKE) -k check_revision check_revision_fault REVISION_NETLIST=$(REVB1_FLOW)/9_final.v REVISION_VERSION=2 \
	  || failed=1; \
	$(REVB1_MAKE) reset_x RESET_NETLIST=$(REVB1_FLOW)/9_final.v SIM_CHECKS_DIR=$(REVB1_DIR)/sim_checks/final \
	  || failed=1; \
	$(MAKE) revb1_chains || failed=1; \
	$(MAKE) eco2_edit_fault eco2_cut_check eco2_bracket_case || failed=1; \
	exit $$failed

revb1_chains:
	$(MAKE) --no-print-directory eco_chains GRADE=revb FLOW_DIR=build/revb/flow ECO_FLOW=$(REVB1_FLOW) \
	  ECO_CHECKS=$(REVB1_DIR)/checks ECO_CHAINS_BASE="revision B"

# hand-off views of both bins, each from its own sign-off run
HANDOFF_REVB1_ARGS     = HANDOFF_FROM=$(REVB1_FLOW) HANDOFF_SIGNOFF=$(SIGNOFF_DIR)/tss_900_b1 \
                         HANDOFF_DIR=$(REVB1_DIR)/handoff_900 HANDOFF_CONFIG=signoff/tss_900_b1.toml
HANDOFF_REVB1_800_ARGS = HANDOFF_FROM=$(REVB1_FLOW) HANDOFF_SIGNOFF=$(SIGNOFF_DIR)/tss_b1 \
                         HANDOFF_DIR=$(REVB1_DIR)/handoff_800 HANDOFF_CONFIG=signoff/tss_b1.toml CORE_PERIOD_PS=1250
revb1_handoff:
	$(REVB1_MAKE) handoff handoff_checks handoff_faults $(HANDOFF_REVB1_ARGS)
	$(REVB1_MAKE) handoff handoff_checks handoff_faults $(HANDOFF_REVB1_800_ARGS)

# in CI: each bin's lock and design checks, and the patched bench
signoff_revb1_quick: eco2_src macro_libs
	signoff run signoff/tss_900_b1.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_DIR)/tss_900_b1_quick; a=$$?; \
	signoff run signoff/tss_b1.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_DIR)/tss_b1_quick; b=$$?; \
	[ $$a -eq 0 ] && [ $$b -eq 0 ]

# A planted patch that needs more spare flops than lie within reach must stop
# the assignment with its reason. It runs on a cut of revision B's final DEF
# that holds the spares and the nets that the patches name, on which the real
# patch must be assigned first, as on the whole layout. The cut is made by
# make eco2_cut, and revb1_checks compares it with a fresh one.
ECO2_CUT       = tests/cases/eco2_spares.def
ECO2_PLANTED   = tests/cases/eco2_too_many_flops.txt
ECO2_EDIT_DIR  = $(ECO2_DIR)/edit_fault
ECO2_SPARES_PY = python3 scripts/eco_spares.py
.PHONY: eco2_edit_fault eco2_cut eco2_cut_check
eco2_edit_fault:
	@$(REVB1_MAKE) eco2_edit_fault_run

.PHONY: eco2_edit_fault_run
eco2_edit_fault_run:
	@mkdir -p $(ECO2_EDIT_DIR)
	@$(ECO2_SPARES_PY) $(ECO2_PATCH) $(ECO2_CUT) --clusters $(SPARE_CLUSTERS) -o $(ECO2_EDIT_DIR)/edits.txt \
	  > $(ECO2_EDIT_DIR)/patch.log 2>&1 \
	  || { cat $(ECO2_EDIT_DIR)/patch.log; echo "eco2 edit fault: FAIL, the real patch is not assigned on the cut"; exit 1; }
	@tail -n 1 $(ECO2_EDIT_DIR)/patch.log
	@if $(ECO2_SPARES_PY) $(ECO2_PLANTED) $(ECO2_CUT) --clusters $(SPARE_CLUSTERS) -o $(ECO2_EDIT_DIR)/planted.txt \
	    > $(ECO2_EDIT_DIR)/planted.log 2>&1; then \
	  echo "eco2 edit fault: FAIL, the planted patch was assigned"; exit 1; fi
	@grep "^eco spares: STOP, no unused spare flop within" $(ECO2_EDIT_DIR)/planted.log \
	  || { cat $(ECO2_EDIT_DIR)/planted.log; echo "eco2 edit fault: FAIL, the step stopped for another reason"; exit 1; }
	@echo "eco2 edit fault: the planted patch stops the step, as it must"

eco2_cut: revb
	python3 tests/cases/cut_spares_def.py $(ECO2_START) $(ECO2_PATCH) $(ECO2_PLANTED) -o $(ECO2_CUT)

eco2_cut_check:
	@mkdir -p $(ECO2_EDIT_DIR)
	@python3 tests/cases/cut_spares_def.py $(ECO2_START) $(ECO2_PATCH) $(ECO2_PLANTED) -o $(ECO2_EDIT_DIR)/cut.def
	@if cmp -s $(ECO2_EDIT_DIR)/cut.def $(ECO2_CUT); then echo "eco2 cut: $(ECO2_CUT) equals a fresh cut"; \
	else echo "eco2 cut: FAIL, $(ECO2_CUT) differs from a fresh cut of $(ECO2_START)"; exit 1; fi

# every spare flop's clock arrival against the mean, for the port registers
$(REVB1_FLOW)/0_clock_arrival.txt: export ECO_TIMING_DEF = $(ECO2_START)
$(REVB1_FLOW)/0_clock_arrival.txt: export ECO_CLOCK_ARRIVAL = $(REVB1_FLOW)/0_clock_arrival.txt.tmp
$(REVB1_FLOW)/0_clock_arrival.txt: $(ECO2_START) flow/eco_clock_arrival.tcl $(LOAD)
	mkdir -p $(REVB1_FLOW)
	$(call layout_stage,flow/eco_clock_arrival.tcl,$(REVB1_FLOW)/0_clock_arrival.log)
	mv $@.tmp $@
	grep "^mean" $@

# the layers whose shapes the edit changed, against revision B's GDS
.PHONY: revb1_masks
revb1_masks: $(REVB1_FLOW)/mask_diff.txt
$(REVB1_FLOW)/mask_diff.txt: build/revb/flow/9_final.gds $(REVB1_FLOW)/9_final.gds scripts/mask_diff.py
	$(PYTHON_EXE) scripts/mask_diff.py build/revb/flow/9_final.gds $(REVB1_FLOW)/9_final.gds -o $@.tmp
	mv $@.tmp $@

# A patch that reads bus-bit nets must be edited, routed and spliced like any
# other: their DEF names have escaped brackets.
BRACKET_DIR = $(ECO2_DIR)/bracket
.PHONY: eco2_bracket_case eco2_bracket_run
eco2_bracket_case:
	@$(REVB1_MAKE) eco2_bracket_run

eco2_bracket_run: export ECO_START_DEF = $(ECO2_START)
eco2_bracket_run: export ECO_EDITS = $(BRACKET_DIR)/edits.txt
eco2_bracket_run: export ECO_NETS = $(BRACKET_DIR)/nets.txt
eco2_bracket_run: export ECO_ROUTE_NETS = $(BRACKET_DIR)/route_nets.txt
eco2_bracket_run: export ECO_EDITED_DEF = $(BRACKET_DIR)/1_edit.def
eco2_bracket_run: export ECO_EDITED_NETLIST = $(BRACKET_DIR)/1_edit.v
eco2_bracket_run: export ECO_FUNCTIONAL_NETLIST = $(BRACKET_DIR)/1_functional.v
eco2_bracket_run: export ECO_PLACED_DEF = $(BRACKET_DIR)/1_edit.def
eco2_bracket_run: export ECO_SCRATCH_DEF = $(BRACKET_DIR)/2_scratch.def
eco2_bracket_run: export ECO_ROUTED_DEF = $(BRACKET_DIR)/2_splice.def
eco2_bracket_run:
	@rm -rf $(BRACKET_DIR) && mkdir -p $(BRACKET_DIR)
	$(ECO2_SPARES_PY) tests/cases/eco2_bracket.txt $(ECO2_START) --clusters $(SPARE_CLUSTERS) -o $(BRACKET_DIR)/edits.txt \
	  --nets $(BRACKET_DIR)/nets.txt > $(BRACKET_DIR)/spares.log
	$(call layout_stage,flow/eco_spares.tcl,$(BRACKET_DIR)/1_edit.log)
	@grep -q '\\\[' $(BRACKET_DIR)/route_nets.txt \
	  || { cat $(BRACKET_DIR)/route_nets.txt; echo "eco2 bracket case: FAIL, no escaped name among the nets to route"; exit 1; }
	$(call layout_stage,flow/eco_route.tcl,$(BRACKET_DIR)/2_route.log)
	python3 scripts/eco_splice.py --nets $(BRACKET_DIR)/route_nets.txt --placed $(BRACKET_DIR)/1_edit.def \
	  --routed $(BRACKET_DIR)/2_scratch.def --start $(ECO2_START) -o $(BRACKET_DIR)/2_splice.def > $(BRACKET_DIR)/2_splice.log
	$(call layout_stage,flow/eco_check.tcl,$(BRACKET_DIR)/2_check.log)
	@grep -E "^routed nets" $(BRACKET_DIR)/2_route.log
	@echo "eco2 bracket case: $$(tr '\n' ' ' < $(BRACKET_DIR)/route_nets.txt)edited, routed alone and spliced"
