# Spare cells of revision B on the final layout: inventory, distances and connections

SPARES_DEF ?= $(FLOW_DIR)/9_final.def
SPARES_DIR ?= $(FLOW_DIR)/spares
SPARE_FAULTS = gate_output untied_input tck_clock gated_clock missing_flop

.PHONY: check_spares check_spares_fault

check_spares: $(FLOW_DIR)/9_final.odb
	$(if $(SPARE_CLUSTERS),,$(error SPARE_CLUSTERS is not set, so this build has no spare cells))
	@mkdir -p $(SPARES_DIR)
	python3 scripts/spare_report.py $(SPARES_DEF) --clusters $(SPARE_CLUSTERS) -o $(SPARES_DIR)/spares.txt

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
