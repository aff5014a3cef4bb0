# Asabra-TSS build: synthesis, layout through global placement, and checks

include flow/config.mk
include tools/tools.mk

export FLOW_HOME
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS  = $(wildcard constraints/*)
SYNTH_DIR    = build/synth
FLOW_DIR     = build/flow
SIGNOFF_DIR  = build/signoff
EQUIV_DIR    = build/equiv
export RESULTS_DIR   = $(FLOW_DIR)
export SYNTH_NETLIST = $(SYNTH_DIR)/tss.v
LOAD         = flow/load.tcl flow/config.mk $(CONSTRAINTS)

.PHONY: sim ci synth floorplan power_grid scan_swap place scan_stitch equiv early \
        check_floorplan check_floorplan_faults signoff_quick clean
.DELETE_ON_ERROR:

ci: signoff_quick scan_stitch equiv early check_floorplan check_floorplan_faults

# every bench run in the simulator, from the runs listed in design.json
SIM_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
SIM_RUNS  = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
sim:
	$(call simulate,build/sim)

# ordering models, outside CI
include model/model.mk

# synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/config.mk
	$(call synthesize,$(SYNTH_DIR))

# layout stages, each restarting from the database of the one before
floorplan: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(LOAD)
	mkdir -p $(FLOW_DIR)
	$(call layout_stage,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

power_grid: $(FLOW_DIR)/2_power_grid.odb
$(FLOW_DIR)/2_power_grid.odb: $(FLOW_DIR)/1_floorplan.odb flow/power_grid.tcl $(LOAD)
	$(call layout_stage,flow/power_grid.tcl,$(FLOW_DIR)/2_power_grid.log)

scan_swap: $(FLOW_DIR)/3_scan_swap.odb
$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/2_power_grid.odb flow/scan_swap.tcl $(LOAD)
	$(call layout_stage,flow/scan_swap.tcl,$(FLOW_DIR)/3_scan_swap.log)

place: $(FLOW_DIR)/4_global_place.odb
$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/3_scan_swap.odb flow/global_place.tcl $(LOAD)
	$(call layout_stage,flow/global_place.tcl,$(FLOW_DIR)/4_global_place.log)
	grep -E "^worst slack|^tns|^Design area" $(FLOW_DIR)/4_global_place.log

scan_stitch: $(FLOW_DIR)/5_scan_stitch.odb
$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/4_global_place.odb flow/scan_stitch.tcl $(LOAD)
	$(call layout_stage,flow/scan_stitch.tcl,$(FLOW_DIR)/5_scan_stitch.log)
	grep -E "^scan stitch|^worst slack|^tns" $(FLOW_DIR)/5_scan_stitch.log

# equivalence of the placed and stitched netlist with the RTL, in functional mode
equiv: $(EQUIV_DIR)/passed
$(EQUIV_DIR)/passed: $(FLOW_DIR)/5_scan_stitch.odb
	$(call prove,$(FLOW_DIR)/5_scan_stitch_functional.v,$(SYNTH_DIR)/stages,$(EQUIV_DIR))
	touch $@

# sign-off: the quick groups, and constraints and taps on the placed layout
signoff_quick:
	signoff run signoff/tss.toml -j $(THREADS) --only lock,design,bench,mutants --out $(SIGNOFF_DIR)/quick

early: $(FLOW_DIR)/5_scan_stitch.odb
	signoff run signoff/tss.toml -j $(THREADS) --early $(FLOW_DIR)/5_scan_stitch.def --out $(SIGNOFF_DIR)/early

# floorplan and scan targets, and the same check on a layout with known faults
CHECK = openroad -exit -no_splash scripts/check_floorplan.tcl
check_floorplan: $(FLOW_DIR)/5_scan_stitch.odb
	CHECK_DEF=$(FLOW_DIR)/5_scan_stitch.def $(CHECK) > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E "^(PASS|FAIL|NOTE)|check" $(FLOW_DIR)/check_floorplan.log; exit 1; }
	grep -E "^(PASS|FAIL|NOTE)|floorplan check" $(FLOW_DIR)/check_floorplan.log

check_floorplan_faults: $(FLOW_DIR)/5_scan_stitch.odb
	! CHECK_DEF=$(FLOW_DIR)/5_scan_stitch.def CHECK_EDIT=tests/cases/floorplan_faults.tcl \
	  $(CHECK) > $(FLOW_DIR)/check_floorplan_faults.log 2>&1
	grep -q "^FAIL  no cell in the keep-out" $(FLOW_DIR)/check_floorplan_faults.log
	grep -q "^FAIL  .*spill.*stage0.* R0 at" $(FLOW_DIR)/check_floorplan_faults.log
	grep -E "^FAIL|floorplan check" $(FLOW_DIR)/check_floorplan_faults.log

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(SIGNOFF_DIR)/quick $(SIGNOFF_DIR)/early
