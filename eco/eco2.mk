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
