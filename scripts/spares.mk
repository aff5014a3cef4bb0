# Spare cells of revision B on the final layout: inventory, distances and connections

SPARES_DEF ?= $(FLOW_DIR)/9_final.def
SPARES_DIR ?= $(FLOW_DIR)/spares
SPARE_FAULTS = gate_output untied_input tck_clock gated_clock missing_flop
USED_FAULTS  = left_out still_tied not_spare twice

# spares that a metal-only change has used, one per line with its role
SPARES_USED ?=

.PHONY: check_spares check_spares_fault check_spares_used_fault check_spares_used_case

check_spares: $(FLOW_DIR)/9_final.odb
	$(if $(SPARE_CLUSTERS),,$(error SPARE_CLUSTERS is not set, so this build has no spare cells))
	@mkdir -p $(SPARES_DIR)
	python3 scripts/spare_report.py $(SPARES_DEF) --clusters $(SPARE_CLUSTERS) $(if $(SPARES_USED),--used $(SPARES_USED)) \
	  -o $(SPARES_DIR)/spares.txt

# Each planted fault must fail the check with the line that the fault case
# names, and a DEF cut in half must fail it too. The faulty copies are large, so
# each is removed once checked.
check_spares_fault: $(FLOW_DIR)/9_final.odb
	$(if $(SPARE_CLUSTERS),,$(error SPARE_CLUSTERS is not set, so this build has no spare cells))
	@mkdir -p $(SPARES_DIR)/faults
	@dir=$(SPARES_DIR)/faults; failed=0; \
	for fault in $(SPARE_FAULTS); do \
	  log=$$dir/$$fault.log; \
	  python3 tests/cases/spare_fault.py $(SPARES_DEF) $$dir/$$fault.def $$fault > $$log 2>&1 \
	    || { echo "$$fault: no faulty layout made"; tail -3 $$log; failed=1; continue; }; \
	  expect=$$(sed -n 's/^expect: //p' $$log); \
	  python3 scripts/spare_report.py $$dir/$$fault.def --clusters $(SPARE_CLUSTERS) >> $$log 2>&1; status=$$?; \
	  rm -f $$dir/$$fault.def; \
	  if [ $$status -ne 0 ] && grep -qE "^FAIL  $$expect" $$log; then \
	    echo "$$fault: $$(grep -E "^FAIL  $$expect" $$log)"; \
	  else \
	    echo "$$fault NOT CAUGHT (exit $$status), expected: $$expect"; tail -3 $$log; failed=1; \
	  fi; \
	done; \
	head -c $$(($$(wc -c < $(SPARES_DEF)) / 2)) $(SPARES_DEF) > $$dir/truncated.def; \
	python3 scripts/spare_report.py $$dir/truncated.def --clusters $(SPARE_CLUSTERS) > $$dir/truncated.log 2>&1; status=$$?; \
	rm -f $$dir/truncated.def; \
	if [ $$status -eq 0 ] || grep -q "all passed" $$dir/truncated.log; then \
	  echo "truncated PASSED"; failed=1; \
	else \
	  echo "truncated: $$(tail -1 $$dir/truncated.log)"; \
	fi; exit $$failed

# Each fault in a copy of the used list must fail the check with the line that
# the fault case names: $(call used_faults,DEF,USED_LIST,DIR)
define used_faults
	@mkdir -p $(3)
	@failed=0; \
	for fault in $(USED_FAULTS); do \
	  log=$(3)/$$fault.log; \
	  python3 tests/cases/used_fault.py $(2) $(3)/$$fault.txt $$fault > $$log 2>&1 \
	    || { echo "$$fault: no faulty list made"; tail -3 $$log; failed=1; continue; }; \
	  expect=$$(sed -n 's/^expect: //p' $$log); \
	  python3 scripts/spare_report.py $(1) --clusters $(SPARE_CLUSTERS) --used $(3)/$$fault.txt >> $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -qE "^FAIL  $$expect" $$log; then \
	    grep -E "^FAIL  $$expect" $$log | sed "s/^/$$fault: /"; \
	  else \
	    echo "$$fault NOT CAUGHT (exit $$status), expected: $$expect"; tail -3 $$log; failed=1; \
	  fi; \
	done; exit $$failed
endef

# The faults mean something only when the list itself passes, so check_spares
# runs first.
check_spares_used_fault: check_spares
	$(if $(SPARES_USED),,$(error SPARES_USED is not set, so there is no used list to fault))
	$(call used_faults,$(SPARES_DEF),$(SPARES_USED),$(SPARES_DIR)/used_faults)

# Before a real change exists, a copy of the final DEF with six spares put to
# use (tests/cases/use_spares.py) stands in for it, with the list it writes.
# The copy must pass with its list and fail each fault of the list, and it is
# removed once checked.
SPARES_CASE_DIR = $(SPARES_DIR)/used_case
check_spares_used_case: $(FLOW_DIR)/9_final.odb
	$(if $(SPARE_CLUSTERS),,$(error SPARE_CLUSTERS is not set, so this build has no spare cells))
	@mkdir -p $(SPARES_CASE_DIR)
	python3 tests/cases/use_spares.py $(SPARES_DEF) $(SPARES_CASE_DIR)/9_final.def $(SPARES_CASE_DIR)/used.txt
	python3 scripts/spare_report.py $(SPARES_CASE_DIR)/9_final.def --clusters $(SPARE_CLUSTERS) \
	  --used $(SPARES_CASE_DIR)/used.txt -o $(SPARES_CASE_DIR)/spares.txt
	$(call used_faults,$(SPARES_CASE_DIR)/9_final.def,$(SPARES_CASE_DIR)/used.txt,$(SPARES_CASE_DIR)/faults)
	rm -f $(SPARES_CASE_DIR)/9_final.def
