# Scan shift and four-state reset simulations, each with a run on a known fault,
# and the eviction runs of the bench on the scheduler before its eviction fix

SIM_CHECKS_DIR   ?= build/sim_checks
SCAN_NETLIST     ?= build/flow/9_final.v
SCAN_FAULT_CHAIN ?= 5
RESET_NETLIST    ?=
RESET_TB         ?= tb/scan/tss_reset_tb.sv
RESET_FAULT      ?= tests/cases/reset_x_awvalid.patch
RESET_FAULT_RTL  ?= rtl
RESET_FAULT_PORT ?= m_axi_awvalid

# cell and macro models
# The kit's cell models are RVT only, so the LVT and SLVT cells get run-time
# copies with their names changed, outside the repository.
CELL_MODEL_DIR  = $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
VT_CELL_MODELS  = $(foreach vt,L SL,$(patsubst $(CELL_MODEL_DIR)/%.v,$(SIM_CHECKS_DIR)/models/%_$(vt).v,$(KIT_CELL_MODELS)))
CELL_MODELS     = $(KIT_CELL_MODELS) $(VT_CELL_MODELS)
ICG_MODEL       = $(addprefix $(CELL_MODEL_DIR)/,$(RTL_CELL_MODELS))
MACRO_MODELS    = tb/tss_fault_pkg.sv $(wildcard tb/models/*.sv)

.PHONY: scan_shift scan_shift_fault reset_x reset_x_fault

$(SIM_CHECKS_DIR)/models/%_L.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(dir $@)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_CHECKS_DIR)/models/%_SL.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(dir $@)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# scan shift through every chain of a netlist
SCAN_DIR = $(SIM_CHECKS_DIR)/scan_shift
scan_shift: $(VT_CELL_MODELS)
	@test -f $(SCAN_NETLIST) || { echo "scan shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/trace_chains.py $(SCAN_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) \
	  -o $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/trace.log 2>&1 || { cat $(SCAN_DIR)/trace.log; exit 1; }
	@tail -1 $(SCAN_DIR)/trace.log
	@failed=0; for level in 1 0; do \
	  log=$(SCAN_DIR)/shift_rst_n_$$level.log; \
	  $(call simulate_bench,tss_scan_tb,$(MACRO_MODELS) $(SCAN_NETLIST) tb/scan/tss_scan_tb.sv,$(CELL_MODELS),+chains=$(SCAN_DIR)/chains.txt +rst_n=$$level,$$log); \
	  status=$$?; verdict=$$(tail -1 $$log); \
	  if [ $$level = 1 ]; then sed -n '/^shift with/p; /^scan_out with/p; /^chain  traced/,$$p' $$log; \
	  else grep -E "^shift with|FAIL$$|^measured|^SCAN" $$log; fi; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "SCAN PASS" ]; then \
	    tail -20 $$log; echo "scan shift: FAIL, log in $$log"; failed=1; fi; \
	done; exit $$failed

# The same check on a copy with one chain broken must fail on that chain alone.
SCAN_FAULT_DIR = $(SIM_CHECKS_DIR)/scan_shift_fault
scan_shift_fault: $(VT_CELL_MODELS)
	@test -f $(SCAN_NETLIST) || { echo "scan shift fault: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_FAULT_DIR)
	@python3 scripts/trace_chains.py $(SCAN_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) \
	  -o $(SCAN_FAULT_DIR)/chains.txt > $(SCAN_FAULT_DIR)/trace.log 2>&1 || { cat $(SCAN_FAULT_DIR)/trace.log; exit 1; }
	python3 tests/cases/break_chain.py $(SCAN_NETLIST) $(SCAN_FAULT_DIR)/broken.v $(SCAN_FAULT_CHAIN)
	@$(call simulate_bench,tss_scan_tb,$(MACRO_MODELS) $(SCAN_FAULT_DIR)/broken.v tb/scan/tss_scan_tb.sv,$(CELL_MODELS),+chains=$(SCAN_FAULT_DIR)/chains.txt,$(SCAN_FAULT_DIR)/shift.log); \
	  status=$$?; verdict=$$(tail -1 $(SCAN_FAULT_DIR)/shift.log); \
	  failing=$$(sed -n '/^chain  traced/,$$p' $(SCAN_FAULT_DIR)/shift.log | awk '$$1 ~ /^[0-9]+$$/ && $$NF == "FAIL" { print $$1 }' | xargs); \
	  grep -E "^ *[0-9]+ .*FAIL$$|^measured|^SCAN" $(SCAN_FAULT_DIR)/shift.log; \
	  if [ $$status -ne 0 ] && [ "$$verdict" = "SCAN FAIL" ] && [ "$$failing" = "$(SCAN_FAULT_CHAIN)" ]; then \
	    echo "scan shift fault: chain $(SCAN_FAULT_CHAIN) fails alone, as it must"; \
	  else \
	    tail -20 $(SCAN_FAULT_DIR)/shift.log; \
	    echo "scan shift fault: FAIL, expected chain $(SCAN_FAULT_CHAIN) alone to fail, got '$$failing'"; exit 1; fi

# four-state reset, on the RTL or on the netlist in RESET_NETLIST
RESET_DIR       = $(SIM_CHECKS_DIR)/reset_x
RESET_SOURCES   = $(if $(RESET_NETLIST),$(RESET_NETLIST),$(RTL_FILES))
RESET_LIBRARIES = $(if $(RESET_NETLIST),$(CELL_MODELS),$(ICG_MODEL))
reset_x: $(if $(RESET_NETLIST),$(VT_CELL_MODELS))
	@test -z "$(RESET_NETLIST)" || test -f $(RESET_NETLIST) || { echo "reset x: no netlist $(RESET_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_DIR)
	@echo "reset x: $(if $(RESET_NETLIST),netlist $(RESET_NETLIST),RTL)"
	@$(call simulate_bench,tss_reset_tb,$(RESET_SOURCES) $(MACRO_MODELS) $(RESET_TB),$(RESET_LIBRARIES),,$(RESET_DIR)/reset.log); \
	  status=$$?; verdict=$$(tail -1 $(RESET_DIR)/reset.log); \
	  grep -E "released|^unknown after|^cmd_ready|unknown samples|^TAP scan|^tdo|^not checked" $(RESET_DIR)/reset.log; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "RESET PASS" ]; then \
	    tail -20 $(RESET_DIR)/reset.log; echo "reset x: FAIL, log in $(RESET_DIR)/reset.log"; exit 1; fi; \
	  echo "reset x: PASS"

# The RTL with one register's reset removed must fail the same check.
RESET_FAULT_DIR = $(SIM_CHECKS_DIR)/reset_x_fault
reset_x_fault:
	@rm -rf $(RESET_FAULT_DIR) && mkdir -p $(RESET_FAULT_DIR)
	@cp -r $(RESET_FAULT_RTL) $(RESET_FAULT_DIR)/rtl
	patch -p1 -d $(RESET_FAULT_DIR) < $(RESET_FAULT)
	@$(call simulate_bench,tss_reset_tb,$(addprefix $(RESET_FAULT_DIR)/rtl/,$(notdir $(RTL_FILES))) $(MACRO_MODELS) $(RESET_TB),$(ICG_MODEL),,$(RESET_FAULT_DIR)/reset.log); \
	  status=$$?; verdict=$$(tail -1 $(RESET_FAULT_DIR)/reset.log); \
	  grep -E "^unknown after|unknown samples" $(RESET_FAULT_DIR)/reset.log; \
	  if [ $$status -ne 0 ] && [ "$$verdict" = "RESET FAIL" ] && grep -q "^unknown after reset: $(RESET_FAULT_PORT)," $(RESET_FAULT_DIR)/reset.log; then \
	    echo "reset x fault: $(RESET_FAULT_PORT) is unknown after reset, as it must be"; \
	  else \
	    tail -20 $(RESET_FAULT_DIR)/reset.log; echo "reset x fault: FAIL, the lost reset went unseen"; exit 1; fi

# The three eviction runs on a copy of the RTL with the scheduler before the
# fix of the tb_evict handshake, the waiting request and the open limit. Each
# run must end in BENCH FAIL with its own line in the log.
EVICT_FAULT_DIR   = build/evict_fault
EVICT_FAULT_PATCH = tests/cases/scheduler_before_fix.patch
EVICT_FAULT_FILES = $(patsubst rtl/%,$(EVICT_FAULT_DIR)/rtl/%,$(SIM_FILES))
EVICT_FAULT_LINE_evict_handshake  = evict_handshake first request: handshake at edge
EVICT_FAULT_LINE_evict_waiting    = CONFIG of register 4 not answered within 600 cycles
EVICT_FAULT_LINE_open_limit_spill = of its 8 records after its refused OPEN

.PHONY: evict_bench_fault
evict_bench_fault:
	@rm -rf $(EVICT_FAULT_DIR) && mkdir -p $(EVICT_FAULT_DIR)
	@cp -r rtl $(EVICT_FAULT_DIR)/rtl
	@patch -s -p1 -d $(EVICT_FAULT_DIR) < $(EVICT_FAULT_PATCH)
	@failed=0; for run in evict_handshake evict_waiting open_limit_spill; do \
	  log=$(EVICT_FAULT_DIR)/sim/test_$$run.log; \
	  if $(MAKE) --no-print-directory sim SIM_FILES="$(EVICT_FAULT_FILES)" SIM_RUNS=+test=$$run \
	      SIM_DIR=$(EVICT_FAULT_DIR)/sim > /dev/null 2>&1; then \
	    echo "evict bench fault: $$run FAIL, the run passed on the scheduler before the fix"; failed=1; continue; fi; \
	  case $$run in \
	    evict_handshake) line="$(EVICT_FAULT_LINE_evict_handshake)";; \
	    evict_waiting) line="$(EVICT_FAULT_LINE_evict_waiting)";; \
	    open_limit_spill) line="$(EVICT_FAULT_LINE_open_limit_spill)";; \
	  esac; \
	  if [ "$$(tail -1 $$log 2>/dev/null)" = "BENCH FAIL" ] && grep -q "$$line" $$log; then \
	    echo "evict bench fault: $$run fails, as it must: $$(grep -m 1 "$$line" $$log | cut -d' ' -f4-)"; \
	  else \
	    tail -3 $$log 2>/dev/null; echo "evict bench fault: $$run FAIL, the run failed elsewhere"; failed=1; fi; \
	done; exit $$failed
