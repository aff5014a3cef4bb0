# The project's own checks on derivative W's layout

# The layout checks hold W to its own outline, keep-out corner, pin edges and
# macro groups (CHECK_PART=w). Its faults are its own cases and the phone
# part's cases that place nothing at a corner or an edge.
W_LAYOUT_FAULTS = $(sort $(wildcard tests/cases/w_fault_*.tcl)) \
                  $(foreach case,chain_balance chain_end chain_sync keepout_blockage pin_side signal_m8 slvt utilization, \
                    tests/cases/layout_fault_$(case).tcl)
W_LAYOUT_ARGS   = CHECK_PART=w LAYOUT_FAULTS="$(strip $(W_LAYOUT_FAULTS))"

.PHONY: w_check_placed w_check_placed_faults w_checks

# placed layout, in CI
w_check_placed:
	$(W_MAKE) check_floorplan $(W_LAYOUT_ARGS)

# Each fault must fail the check with the lines that it expects, and a part
# that the check does not know must stop it before any rule is applied.
w_check_placed_faults:
	@failed=0; $(W_MAKE) check_layout_faults $(W_LAYOUT_ARGS) || failed=1; \
	mkdir -p $(W_DIR)/flow; \
	log=$(W_DIR)/flow/unknown_part.log; \
	CHECK_PART=tablet CHECK_DEF=$(W_DIR)/flow/5_scan_stitch.def $(CHECK) > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^floorplan check: cannot run" $$log; then \
	  echo "unknown part: $$(grep -m1 "^FAIL" $$log)"; \
	else \
	  echo "unknown part NOT CAUGHT (exit $$status)"; tail -3 $$log; failed=1; \
	fi; exit $$failed

# Every check on the routed layout, each run even when another fails. The
# revision field must read version 2 in the routed netlist, and the IDCODE
# shifted out of it 32'h2A5B_1001. Two streams of its final DEF must give the
# same GDS.
w_checks: w_src macro_libs
	@failed=0; \
	$(W_MAKE) -k $(OWN_CHECKS) check_spares check_spares_fault $(W_LAYOUT_ARGS) || failed=1; \
	$(MAKE) -k check_revision check_revision_fault REVISION_NETLIST=$(W_DIR)/flow/9_final.v REVISION_VERSION=2 \
	  || failed=1; \
	$(W_MAKE) reset_x RESET_NETLIST=$(W_DIR)/flow/9_final.v SIM_CHECKS_DIR=$(W_DIR)/sim_checks/final \
	  || failed=1; \
	$(MAKE) -k w_idcode w_idcode_fault || failed=1; \
	$(W_MAKE) gds_repeat GDS_REPEAT_DIR=$(W_DIR)/gds_repeat || failed=1; \
	exit $$failed
