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

.PHONY: eco2_bench_fault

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
