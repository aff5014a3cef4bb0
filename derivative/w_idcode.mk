# Derivative W's IDCODE, read through the TAP after Test-Logic-Reset

W_IDCODE_DIR   = $(W_DIR)/sim_checks/idcode
W_IDCODE       = 2a5b1001
W_IDCODE_FAULT = 3a5b0001

.PHONY: w_idcode w_idcode_fault w_idcode_rtl w_idcode_run

# routed netlist
w_idcode:
	@$(W_MAKE) w_idcode_run IDCODE_NETLIST=$(W_DIR)/flow/9_final.v IDCODE_LOG=$(W_IDCODE_DIR)/final.log

# Revision C's synthesized netlist, from the same RTL without the part patch
# and at version 3, must fail the same bench for its value alone. A run that
# stops before the value is read is not a catch.
w_idcode_fault: revc_synth
	@log=$(W_IDCODE_DIR)/fault.log; \
	if $(W_MAKE) w_idcode_run IDCODE_NETLIST=build/revc/synth/tss.v IDCODE_LOG=$$log; then \
	  echo "IDCODE fault: FAIL, revision C's netlist passed"; exit 1; fi; \
	if [ "$$(tail -1 $$log 2>/dev/null)" = "IDCODE FAIL" ] && grep -qx "IDCODE reads $(W_IDCODE_FAULT)" $$log; then \
	  echo "IDCODE fault: revision C's netlist reads $(W_IDCODE_FAULT), as it must"; \
	else \
	  echo "IDCODE fault: FAIL, the run did not read $(W_IDCODE_FAULT)"; exit 1; fi

# patched RTL
w_idcode_rtl: w_src
	@$(W_MAKE) w_idcode_run IDCODE_LOG=$(W_IDCODE_DIR)/rtl.log

# one read, on the RTL or on the netlist in IDCODE_NETLIST, with W's defines
IDCODE_NETLIST   ?=
IDCODE_LOG       ?= $(W_IDCODE_DIR)/idcode.log
IDCODE_SOURCES   = $(if $(IDCODE_NETLIST),$(IDCODE_NETLIST),$(RTL_FILES))
IDCODE_LIBRARIES = $(if $(IDCODE_NETLIST),$(CELL_MODELS),$(ICG_MODEL))
IDCODE_LINES     = ^IDCODE (reads|expected)|^version
w_idcode_run: $(if $(IDCODE_NETLIST),$(VT_CELL_MODELS))
	@rm -f $(IDCODE_LOG)
	@test -z "$(IDCODE_NETLIST)" || test -f $(IDCODE_NETLIST) || { echo "IDCODE: FAIL, no netlist $(IDCODE_NETLIST)"; exit 1; }
	@mkdir -p $(dir $(IDCODE_LOG))
	@echo "IDCODE: $(if $(IDCODE_NETLIST),netlist $(IDCODE_NETLIST),RTL $(dir $(firstword $(RTL_FILES))))"
	@$(call simulate_bench,tss_idcode_tb,$(IDCODE_SOURCES) $(MACRO_MODELS) derivative/tests/tss_idcode_tb.sv,$(IDCODE_LIBRARIES),+idcode=$(W_IDCODE),$(IDCODE_LOG)); \
	  status=$$?; verdict=$$(tail -1 $(IDCODE_LOG)); \
	  grep -E "$(IDCODE_LINES)" $(IDCODE_LOG); \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "IDCODE PASS" ]; then \
	    grep -vE "$(IDCODE_LINES)" $(IDCODE_LOG) | tail -5; echo "IDCODE: FAIL, log in $(IDCODE_LOG)"; exit 1; fi; \
	  echo "IDCODE: PASS"
