# Floorplan, keep-out, pin, scan and SRAM clock checks of the placed and routed layouts

CHECK            = openroad -threads 1 -exit -no_splash scripts/check_floorplan.tcl
LAYOUT_CHECK_DIR = $(FLOW_DIR)
PLACED_DEF       = $(FLOW_DIR)/5_scan_stitch.def
FINAL_DEF        = $(FLOW_DIR)/9_final.def
LAYOUT_FAULTS    = $(sort $(wildcard tests/cases/layout_fault_*.tcl))

.PHONY: check_floorplan check_floorplan_faults check_layout_faults check_layout_cannot_run \
        check_layout_final check_layout_final_faults

# every fault must end the check with a failure and with the FAIL lines that
# its "# expect:" lines name: $(call layout_faults,DEF,FINAL,LOG_DIR)
# The runs go LAYOUT_JOBS at a time, each on one thread.
LAYOUT_JOBS = 4
define layout_faults
	@mkdir -p $(3) && rm -f $(3)/*.status
	@running=0; for edit in $(LAYOUT_FAULTS); do \
	  name=$$(basename $$edit .tcl); \
	  ( CHECK_DEF=$(1) CHECK_FINAL=$(2) CHECK_EDIT=$$edit $(CHECK) > $(3)/$$name.log 2>&1; \
	    echo $$? > $(3)/$$name.status ) & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(LAYOUT_JOBS) ]; then wait; running=0; fi; \
	done; wait
	@failed=0; for edit in $(LAYOUT_FAULTS); do \
	  name=$$(basename $$edit .tcl); log=$(3)/$$name.log; status=$$(cat $(3)/$$name.status); \
	  missing=$$(sed -n 's/^# expect: //p' $$edit | while IFS= read -r line; do \
	    grep -qE -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -ne 0 ] && grep -qE "^floorplan check: [0-9]+ failed" $$log \
	     && grep -q "^# expect: " $$edit && [ -z "$$missing" ]; then \
	    echo "$$name"; grep "^FAIL" $$log | sed 's/^/  /'; \
	  else \
	    echo "$$name NOT CAUGHT (exit $$status), missing: $$missing"; tail -3 $$log; failed=1; \
	  fi; \
	done; exit $$failed
endef

# placed layout, in CI
check_floorplan: $(FLOW_DIR)/5_scan_stitch.odb
	@mkdir -p $(LAYOUT_CHECK_DIR)
	CHECK_DEF=$(PLACED_DEF) $(CHECK) > $(LAYOUT_CHECK_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|NOTE)|check" $(LAYOUT_CHECK_DIR)/check_floorplan.log; exit 1; }
	grep -E "^(PASS|FAIL|NOTE)|floorplan check" $(LAYOUT_CHECK_DIR)/check_floorplan.log

check_floorplan_faults: $(FLOW_DIR)/5_scan_stitch.odb
	@mkdir -p $(LAYOUT_CHECK_DIR)
	! CHECK_DEF=$(PLACED_DEF) CHECK_EDIT=tests/cases/floorplan_faults.tcl \
	  $(CHECK) > $(LAYOUT_CHECK_DIR)/check_floorplan_faults.log 2>&1
	grep -q "^FAIL  no cell in the keep-out" $(LAYOUT_CHECK_DIR)/check_floorplan_faults.log
	grep -q "^FAIL  .*spill.*stage0.* R0 at" $(LAYOUT_CHECK_DIR)/check_floorplan_faults.log
	grep -E "^FAIL|floorplan check" $(LAYOUT_CHECK_DIR)/check_floorplan_faults.log

check_layout_faults: $(FLOW_DIR)/5_scan_stitch.odb
	$(call layout_faults,$(PLACED_DEF),0,$(LAYOUT_CHECK_DIR)/layout_faults)

# A missing layout, a cut-off DEF and a technology without M8 must each stop
# the check with a failure, never a pass.
check_layout_cannot_run: $(FLOW_DIR)/5_scan_stitch.odb
	@mkdir -p $(LAYOUT_CHECK_DIR)/cannot_run
	@dir=$(LAYOUT_CHECK_DIR)/cannot_run; failed=0; \
	rm -f $$dir/missing.def; \
	head -c $$(($$(wc -c < $(PLACED_DEF)) / 2)) $(PLACED_DEF) > $$dir/truncated.def; \
	sed '/^LAYER M8$$/,/^END M8$$/d' $(TECH_LEF) > $$dir/no_m8.lef; \
	for run in "missing $$dir/missing.def $(TECH_LEF)" "truncated $$dir/truncated.def $(TECH_LEF)" \
	           "no_m8 $(PLACED_DEF) $$dir/no_m8.lef"; do \
	  set -- $$run; \
	  TECH_LEF=$$3 CHECK_DEF=$$2 $(CHECK) > $$dir/$$1.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || grep -q "all passed" $$dir/$$1.log; then \
	    echo "$$1 PASSED"; failed=1; \
	  else \
	    echo "$$1: $$(grep -m1 -E '^FAIL|ERROR' $$dir/$$1.log)"; \
	  fi; \
	done; exit $$failed

# routed layout, outside CI until routing lands there
check_layout_final: $(FINAL_DEF)
	@mkdir -p $(LAYOUT_CHECK_DIR)
	CHECK_DEF=$(FINAL_DEF) CHECK_FINAL=1 $(CHECK) > $(LAYOUT_CHECK_DIR)/check_layout_final.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|NOTE)|check" $(LAYOUT_CHECK_DIR)/check_layout_final.log; exit 1; }
	grep -E "^(PASS|FAIL|NOTE)|floorplan check" $(LAYOUT_CHECK_DIR)/check_layout_final.log

check_layout_final_faults: $(FINAL_DEF)
	$(call layout_faults,$(FINAL_DEF),1,$(LAYOUT_CHECK_DIR)/layout_final_faults)

# SRAM clock lead on the routed layout at FF
# The check reads the SPEF that sign-off extracted rather than extracting again,
# so the lead is timed on the parasitics of sign-off's own hold check. It runs
# after make signoff. Another layout and its SPEF can be given, such as
# SRAM_LEAD_LAYOUT=build/run5_flow/9_final.odb.
SRAM_LEAD_LAYOUT ?= $(FLOW_DIR)/9_final.odb
SRAM_LEAD_SPEF   ?= $(SIGNOFF_DIR)/tss/parasitics/FF.spef
SRAM_LEAD_LIBS   ?= $(FAST_LIB_FILES) $(addprefix build/macros/,$(addsuffix .lib,$(MACROS)))
SRAM_LEAD_DIR    ?= $(LAYOUT_CHECK_DIR)/sram_lead
SRAM_LEAD_LOG    ?= $(SRAM_LEAD_DIR)/check_sram_lead.log
SRAM_LEAD_EDIT   ?=
SRAM_LEAD_FAULTS  = $(sort $(wildcard tests/cases/sram_lead_*.tcl))

.PHONY: check_sram_lead check_sram_lead_fault check_sram_lead_cannot_run

check_sram_lead: export LEAD_LAYOUT = $(SRAM_LEAD_LAYOUT)
check_sram_lead: export LEAD_SPEF = $(SRAM_LEAD_SPEF)
check_sram_lead: export LEAD_SDC = constraints/tss_func.sdc
check_sram_lead: export LEAD_LIBS = $(SRAM_LEAD_LIBS)
check_sram_lead: export LEAD_EDIT = $(SRAM_LEAD_EDIT)
check_sram_lead: macro_libs
	@mkdir -p $(dir $(SRAM_LEAD_LOG))
	$(call layout_stage,scripts/check_sram_lead.tcl,$(SRAM_LEAD_LOG))
	@grep -E "^(PASS|FAIL)|^SRAM clock lead" $(SRAM_LEAD_LOG)

# Each planted fault must fail the check with the lines that its "# expect:"
# lines name.
check_sram_lead_fault: macro_libs
	@mkdir -p $(SRAM_LEAD_DIR)
	@failed=0; for edit in $(SRAM_LEAD_FAULTS); do \
	  name=$$(basename $$edit .tcl); log=$(SRAM_LEAD_DIR)/$$name.log; \
	  $(MAKE) --no-print-directory check_sram_lead SRAM_LEAD_EDIT=$$edit SRAM_LEAD_LOG=$$log > /dev/null 2>&1; \
	  status=$$?; \
	  missing=$$(sed -n 's/^# expect: //p' $$edit | while IFS= read -r line; do \
	    grep -qE -- "$$line" $$log || echo "$$line"; done); \
	  if [ $$status -ne 0 ] && grep -qE "^SRAM clock lead: [0-9]+ failed" $$log \
	     && grep -q "^# expect: " $$edit && [ -z "$$missing" ]; then \
	    echo "$$name"; grep "^FAIL" $$log | sed 's/^/  /'; \
	  else \
	    echo "$$name NOT CAUGHT (exit $$status), missing: $$missing"; tail -3 $$log; failed=1; \
	  fi; \
	done; exit $$failed

# A missing SPEF, a SPEF cut in half, a SPEF without one SRAM clock net and a
# missing SRAM view must each stop the check with a failure, never a pass.
check_sram_lead_cannot_run: macro_libs
	@mkdir -p $(SRAM_LEAD_DIR)/cannot_run
	@dir=$(SRAM_LEAD_DIR)/cannot_run; failed=0; \
	rm -f $$dir/missing.spef; \
	head -c $$(($$(wc -c < $(SRAM_LEAD_SPEF)) / 2)) $(SRAM_LEAD_SPEF) > $$dir/truncated.spef; \
	index=$$(awk '$$2 == "macro_clock_0" { print $$1; exit }' $(SRAM_LEAD_SPEF)); \
	awk -v net="$$index" '$$1 == "*D_NET" && $$2 == net { skip = 1 } !skip { print } \
	  skip && $$1 == "*END" { skip = 0 }' $(SRAM_LEAD_SPEF) > $$dir/no_sram_clock.spef; \
	for run in "missing_spef SRAM_LEAD_SPEF=$$dir/missing.spef" \
	           "truncated_spef SRAM_LEAD_SPEF=$$dir/truncated.spef" \
	           "no_sram_clock_net SRAM_LEAD_SPEF=$$dir/no_sram_clock.spef" \
	           "missing_sram_view SRAM_LEAD_LIBS=$(filter-out %/fakeram_256x64.lib,$(SRAM_LEAD_LIBS))"; do \
	  name=$${run%% *}; log=$$dir/$$name.log; \
	  $(MAKE) --no-print-directory check_sram_lead "$${run#* }" SRAM_LEAD_LOG=$$log > /dev/null 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || grep -q "all passed" $$log; then \
	    echo "$$name PASSED"; failed=1; \
	  else \
	    echo "$$name: $$(grep -m1 -E '^FAIL|ERROR' $$log)"; \
	  fi; \
	done; exit $$failed
