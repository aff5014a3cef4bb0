# Derivative W's RTL and bench: ECO 2's copies with the part-number patch

W_SRC       = $(W_DIR)/src
W_PATCHES   = derivative/part.patch
W_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("grade/tss_900_w.json"))["files"]))')
W_SIM_FILES = $(shell python3 -c 'import json; d = json.load(open("grade/tss_900_w.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: w_src w_synth w_sim w_equiv w_equiv_fault w_formal w_bench_fault signoff_w_quick signoff_900_w_quick \
        signoff_w_800_quick

# patched copies of release 1.5's RTL and bench
w_src: $(W_SRC)/patched
$(W_SRC)/patched: $(ECO2_SRC)/patched $(W_PATCHES)
	rm -rf $(W_SRC).new && mkdir -p $(W_SRC).new
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(W_SRC).new/
	for patch in $(W_PATCHES); do patch -p1 -d $(W_SRC).new < $$patch || exit 1; done
	scripts/update_copy.sh $(W_SRC).new $(W_SRC)
	touch $@

w_synth: w_src
	$(W_MAKE) synth

w_sim: w_src
	$(W_MAKE) sim

# the synthesized netlist against the patched RTL, with the part number and version 2
w_equiv: w_synth
	$(W_MAKE) prove_synth

# The same proof against ECO 2's copy without the part patch must fail.
W_EQUIV_FAULT_DIR = $(W_DIR)/equiv_fault
w_equiv_fault: w_synth
	@mkdir -p $(W_EQUIV_FAULT_DIR)
	@if $(W_MAKE) prove_synth RTL_FILES="$(subst $(W_SRC)/rtl/,$(ECO2_SRC)/rtl/,$(W_RTL_FILES))" PROVE_DIR=$(W_EQUIV_FAULT_DIR)/proof \
	    > $(W_EQUIV_FAULT_DIR)/proof.log 2>&1; then \
	  echo "W equivalence fault: FAIL, the netlist passed against ECO 2's RTL"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT" $(W_EQUIV_FAULT_DIR)/proof.log \
	  || { tail -5 $(W_EQUIV_FAULT_DIR)/proof.log; echo "W equivalence fault: FAIL, the proof did not run"; exit 1; }
	@grep -m 1 -o "Found difference for PO: [^ ]*" $(W_EQUIV_FAULT_DIR)/proof/eqcheck.log
	@echo "W equivalence fault: the netlist differs from ECO 2's RTL, as it must"

# The proofs read the derivative's copies with its defines. Their file lists
# and cell models lack the TAP's revision cells, which the front end resolves
# even inside a black box, so the kit's tie cells and the revision module are
# read as libraries.
W_FORMAL_LIBS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(abspath $(W_SRC)/rtl/tss_revision.sv)
w_formal: w_src
	$(W_MAKE) formal FORMAL_SRC=$(W_SRC)/rtl \
	  FORMAL_SLANG='read_slang $$(addprefix -D ,$$(RTL_DEFINES)) $(addprefix -v ,$(W_FORMAL_LIBS))'

# The derivative's bench must fail on ECO 2's copy without the part patch,
# which reads the phone part's part number at the derivative's version 2.
W_FAULT_DIR   = $(W_DIR)/bench_fault
W_FAULT_LOG   = $(W_FAULT_DIR)/test_resets.log
W_OLD_IDCODE  = IDCODE reads 2a5b0001
w_bench_fault: w_src
	@mkdir -p $(W_FAULT_DIR)
	@if $(W_MAKE) sim SIM_FILES="$(subst $(W_SRC)/rtl/,$(ECO2_SRC)/rtl/,$(W_SIM_FILES))" \
	    SIM_RUNS=+test=resets SIM_DIR=$(W_FAULT_DIR); then \
	  echo "W bench fault: FAIL, the derivative's bench passed ECO 2's RTL"; exit 1; fi
	@grep -q "$(W_OLD_IDCODE)" $(W_FAULT_LOG) \
	  || { tail -5 $(W_FAULT_LOG); echo "W bench fault: FAIL, the run failed elsewhere"; exit 1; }
	@grep -m 1 "$(W_OLD_IDCODE)" $(W_FAULT_LOG)
	@echo "W bench fault: the derivative's bench fails on ECO 2's RTL, as it must"

# in CI: each bin's lock and design checks, and the derivative's bench, each
# bin in a lane of its own
signoff_w_quick: signoff_900_w_quick signoff_w_800_quick

signoff_900_w_quick: w_src macro_libs
	signoff run signoff/tss_900_w.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_DIR)/tss_900_w_quick

signoff_w_800_quick: w_src macro_libs
	signoff run signoff/tss_w.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_DIR)/tss_w_quick
