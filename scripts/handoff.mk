# Hand-off views of tss and a check of each, from the final layout and its sign-off run

HANDOFF_FROM    ?= build/flow
HANDOFF_SIGNOFF ?= build/signoff/tss
HANDOFF_DIR     ?= build/handoff
HANDOFF_CONFIG  ?= signoff/tss.toml
HANDOFF_README  ?= scripts/handoff/README.rst

# the corner of the die that the abstract leaves open for the SoC's process monitor
KEEPOUT_CORNER  ?= north-east

# core period of the part handed over, in ps (1111 for the 900 MHz grade)
HANDOFF_PERIOD   = $(or $(CORE_PERIOD_PS),1250)

# The 900 MHz grade's views, from its final layout and sign-off run. Make them
# with GRADE=tss_900, whose settings give the core period.
HANDOFF_GRADE_ARGS = HANDOFF_FROM=build/tss_900/flow HANDOFF_SIGNOFF=$(SIGNOFF_DIR)/tss_900 \
                     HANDOFF_DIR=build/tss_900/handoff HANDOFF_CONFIG=signoff/tss_900.toml

# Revision B's one layout, handed over in each bin from that bin's sign-off
# run, with GRADE=revb
HANDOFF_REVB_ARGS     = HANDOFF_FROM=build/revb/flow HANDOFF_SIGNOFF=$(SIGNOFF_DIR)/tss_900_b \
                        HANDOFF_DIR=build/revb/handoff_900 HANDOFF_CONFIG=signoff/tss_900_b.toml
HANDOFF_REVB_800_ARGS = HANDOFF_FROM=build/revb/flow HANDOFF_SIGNOFF=$(SIGNOFF_DIR)/tss_b \
                        HANDOFF_DIR=build/revb/handoff_800 HANDOFF_CONFIG=signoff/tss_b.toml CORE_PERIOD_PS=1250

# The final layout is named by its absolute path, so that no rule of the flow
# rebuilds it here. The views must come from the layout that sign-off judged.
HANDOFF_LAYOUT   = $(abspath $(HANDOFF_FROM))/9_final
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift capture bist
HANDOFF_MODELS   = func shift

HANDOFF_GDS      = $(HANDOFF_DIR)/gds/tss.gds
HANDOFF_LEF      = $(HANDOFF_DIR)/lef/tss.lef
HANDOFF_LIBERTY  = $(foreach mode,$(HANDOFF_MODELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/tss_$(mode)_$(corner).lib))
HANDOFF_NETLIST  = $(HANDOFF_DIR)/netlist/tss.v
HANDOFF_LOGIC    = $(HANDOFF_DIR)/netlist/tss_logic.v
HANDOFF_SPEF     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/tss_$(corner).spef)
HANDOFF_SDC      = $(HANDOFF_DIR)/sdc/tss_period.tcl $(HANDOFF_DIR)/sdc/tss_common.tcl $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/tss_$(mode).sdc)
HANDOFF_RESOLVED = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/tss_$(mode)_resolved.sdc)
HANDOFF_CHAINS   = $(HANDOFF_DIR)/scan/tss_chains.txt
HANDOFF_CHECK    = python3 scripts/handoff/check_views.py

.PHONY: handoff handoff_checks handoff_faults handoff_period handoff_check_gds handoff_check_lef handoff_check_liberty \
        handoff_check_netlist handoff_check_spef handoff_check_sdc handoff_check_chains \
        handoff_fault_gds handoff_fault_lef handoff_fault_liberty handoff_fault_liberty_hidden handoff_fault_netlist \
        handoff_fault_spef handoff_fault_sdc handoff_fault_chains handoff_fault_lef_corner

handoff: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_NETLIST) $(HANDOFF_LOGIC) \
         $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_RESOLVED) $(HANDOFF_CHAINS) $(HANDOFF_DIR)/README.rst

# The README gives the core period of the part that it ships with, 1111 as 1,111.
handoff_ps = $(shell echo $(1) | sed ':a;s/\B[0-9]\{3\}\>/,&/;ta')
$(HANDOFF_DIR)/README.rst: $(HANDOFF_README) $(HANDOFF_DIR)/sdc/tss_period.tcl
	@mkdir -p $(dir $@)
	sed 's/^\.\. |core_period| replace:: .*/.. |core_period| replace:: $(call handoff_ps,$(HANDOFF_PERIOD))/' $< > $@
	@grep -q '^\.\. |core_period| replace:: $(call handoff_ps,$(HANDOFF_PERIOD))$$' $@ || { echo "$@: no core period to set"; exit 1; }

handoff_checks: handoff_check_gds handoff_check_lef handoff_check_liberty handoff_check_netlist \
                handoff_check_spef handoff_check_sdc handoff_check_chains

HANDOFF_CORNER_FAULT = $(if $(filter-out north-east,$(KEEPOUT_CORNER)),handoff_fault_lef_corner)
handoff_faults: handoff_fault_gds handoff_fault_lef handoff_fault_liberty handoff_fault_liberty_hidden handoff_fault_netlist \
                handoff_fault_spef handoff_fault_sdc handoff_fault_chains $(HANDOFF_CORNER_FAULT)

# GDS, the merged and filled one that sign-off judged
$(HANDOFF_GDS): $(HANDOFF_LAYOUT).gds
	@mkdir -p $(dir $@)
	cp $< $@

# abstract and netlist without physical-only cells, from one layout session
$(HANDOFF_WORK)/raw.lef $(HANDOFF_LOGIC): export HANDOFF_ODB = $(HANDOFF_LAYOUT).odb
$(HANDOFF_WORK)/raw.lef $(HANDOFF_LOGIC): export HANDOFF_RAW_LEF = $(HANDOFF_WORK)/raw.lef
$(HANDOFF_WORK)/raw.lef $(HANDOFF_LOGIC): export HANDOFF_LOGIC_NETLIST = $(HANDOFF_LOGIC)
$(HANDOFF_WORK)/raw.lef $(HANDOFF_LOGIC) &: $(HANDOFF_LAYOUT).odb scripts/handoff/layout_views.tcl
	@mkdir -p $(HANDOFF_WORK) $(dir $(HANDOFF_LOGIC))
	$(call layout_stage,scripts/handoff/layout_views.tcl,$(HANDOFF_WORK)/layout_views.log)

$(HANDOFF_LEF): $(HANDOFF_WORK)/raw.lef $(HANDOFF_LAYOUT).def scripts/handoff/abstract_lef.py
	@mkdir -p $(dir $@)
	python3 scripts/handoff/abstract_lef.py $< $(HANDOFF_LAYOUT).def $(TECH_LEF) $(KEEPOUT_SIZE) $(KEEPOUT_CORNER) $@

$(HANDOFF_NETLIST): $(HANDOFF_LAYOUT).v
	@mkdir -p $(dir $@)
	cp $< $@

# parasitics of each corner, as sign-off extracted them
$(HANDOFF_DIR)/spef/tss_%.spef: $(HANDOFF_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(dir $@)
	cp $< $@

# constraints of every mode, as signed off
$(HANDOFF_DIR)/sdc/%: constraints/%
	@mkdir -p $(dir $@)
	cp $< $@

# The core period is written in, so that the top reads the part's own period
# without CORE_PERIOD_PS. The file is only rewritten when the period changes,
# so that the views made from it follow a change and nothing else.
$(HANDOFF_DIR)/sdc/tss_period.tcl: handoff_period
	@mkdir -p $(dir $@)
	@test "$(HANDOFF_PERIOD)" -gt 0 2>/dev/null || { echo "core period '$(HANDOFF_PERIOD)' is no whole number of ps"; exit 1; }
	@printf '%s\n' \
	  '# Generated by scripts/handoff.mk, the hand-off build, with the core period of this part' \
	  '# written in. The mode files source it first. Times in ps.' \
	  'set core_period $(HANDOFF_PERIOD)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: core period $(HANDOFF_PERIOD) ps"; fi

# The same constraints as sign-off resolved them at SS, with the port budgets
# counted from the reference registers, so that the top needs no helper.
$(HANDOFF_DIR)/sdc/tss_%_resolved.sdc: $(HANDOFF_SIGNOFF)/timing/%/SS/effective.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# scan chains in shift order
$(HANDOFF_CHAINS): $(HANDOFF_LAYOUT).v scripts/trace_chains.py $(VT_CELL_MODELS)
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	python3 scripts/trace_chains.py $< $(CELL_MODELS) $(MACRO_MODELS) -o $(HANDOFF_WORK)/chains.txt \
	  --chain-file $@ > $(HANDOFF_WORK)/trace.log || { cat $(HANDOFF_WORK)/trace.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/trace.log

# timing models
# Sign-off times the clock gates without the 'when' of their clock arcs, so
# the models read the sequential libraries the same way.
$(HANDOFF_WORK)/lib/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed '/timing_type : combinational_fall;/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/}' $< > $@

handoff_libs = $(foreach lib,$(subst _SS_,_$(1)_,$(LIB_FILES)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_WORK)/lib/$(notdir $(lib)),$(lib))) $(MACRO_LIB_FILES)
HANDOFF_SEQ_LIBS = $(sort $(foreach corner,$(HANDOFF_CORNERS),$(filter $(HANDOFF_WORK)/lib/%,$(call handoff_libs,$(corner)))))

# The views' constraints have no set_driving_cell. The check's context keeps
# the data ports' drivers and leaves the clock ports ideal, as in the top.
$(HANDOFF_WORK)/views_sdc/tss_common.tcl: constraints/tss_common.tcl
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_WORK)/context_sdc/tss_common.tcl: constraints/tss_common.tcl
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell .*\[get_ports {clk tck}\]/d' $< > $@
	@test $$(diff $< $@ | grep -c '^<') -eq 1 || { echo "$@: no one driver of the clock ports to take out"; exit 1; }

$(HANDOFF_WORK)/views_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_WORK)/context_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_WORK)/views_sdc/tss_period.tcl $(HANDOFF_WORK)/context_sdc/tss_period.tcl: $(HANDOFF_DIR)/sdc/tss_period.tcl
	@mkdir -p $(dir $@)
	cp $< $@

HANDOFF_MODEL_SDC   = tss_period.tcl tss_common.tcl $(addsuffix .sdc,$(addprefix tss_,$(HANDOFF_MODELS)))
HANDOFF_VIEWS_SDC   = $(addprefix $(HANDOFF_WORK)/views_sdc/,$(HANDOFF_MODEL_SDC))
HANDOFF_CONTEXT_SDC = $(addprefix $(HANDOFF_WORK)/context_sdc/,$(HANDOFF_MODEL_SDC))

# one session for each mode and corner, so no view mixes corners
handoff_mode   = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))
$(HANDOFF_DIR)/lib/tss_%.lib: export HANDOFF_LIBS = $(call handoff_libs,$(call handoff_corner,$*))
$(HANDOFF_DIR)/lib/tss_%.lib: export HANDOFF_ODB = $(HANDOFF_LAYOUT).odb
$(HANDOFF_DIR)/lib/tss_%.lib: export HANDOFF_SPEF = $(HANDOFF_SIGNOFF)/parasitics/$(call handoff_corner,$*).spef
$(HANDOFF_DIR)/lib/tss_%.lib: export HANDOFF_SDC = $(HANDOFF_WORK)/views_sdc/tss_$(call handoff_mode,$*).sdc
$(HANDOFF_DIR)/lib/tss_%.lib: export HANDOFF_LIBRARY = tss_$*
$(HANDOFF_DIR)/lib/tss_%.lib: export HANDOFF_LIBERTY = $@
$(HANDOFF_DIR)/lib/tss_%.lib: $(HANDOFF_LAYOUT).odb $(HANDOFF_SEQ_LIBS) $(HANDOFF_VIEWS_SDC) \
                              $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef) \
                              scripts/handoff/timing_model.tcl tools/timing_report.tcl
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	$(call layout_stage,scripts/handoff/timing_model.tcl,$(HANDOFF_WORK)/tss_$*.log)
	@grep -q "^library (tss_$*)" $@ || { echo "$@: no library tss_$*"; exit 1; }

# checks
# GDS: sign-off's checksum, one top cell, the die as bounding box
handoff_check_gds: $(HANDOFF_GDS)
	$(PYTHON_EXE) scripts/handoff/check_views.py gds $< $(HANDOFF_LAYOUT).def $(HANDOFF_SIGNOFF)/report.json

# LEF: pins as in the DEF, the keep-out open, supplies on their straps
handoff_check_lef: $(HANDOFF_LEF)
	$(HANDOFF_CHECK) lef $< $(HANDOFF_LAYOUT).def $(KEEPOUT_SIZE) $(KEEPOUT_CORNER)

# netlists: the same logic with and without the physical-only cells, which
# are the masters without a signal pin in the cell and macro LEF files
HANDOFF_CELL_LEFS = $(SC_LEFS) $(MACRO_LEFS)
handoff_check_netlist: $(HANDOFF_NETLIST) $(HANDOFF_LOGIC)
	$(HANDOFF_CHECK) netlist $(HANDOFF_NETLIST) $(HANDOFF_LOGIC) $(HANDOFF_CELL_LEFS)

# SPEF: the nets and connections of the netlist, in every corner
handoff_check_spef: $(HANDOFF_LOGIC) $(HANDOFF_SPEF)
	$(HANDOFF_CHECK) spef $(HANDOFF_LOGIC) $(HANDOFF_SPEF)

# SDC: the files that sign-off judged
handoff_check_sdc: $(HANDOFF_SDC)
	$(HANDOFF_CHECK) sdc $(HANDOFF_DIR)/sdc $(HANDOFF_CONFIG) $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_SIGNOFF)/timing

# chains: what the scan shift simulation of the same netlist traced and shifted
HANDOFF_SCAN_DIR = $(HANDOFF_WORK)/sim_checks/scan_shift
handoff_check_chains: $(HANDOFF_CHAINS)
	$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(HANDOFF_LAYOUT).v SIM_CHECKS_DIR=$(HANDOFF_WORK)/sim_checks
	$(HANDOFF_CHECK) chains $< $(HANDOFF_SCAN_DIR)

# Liberty: each model's port slacks in a top of its own, against sign-off's
# port slacks of the same mode and corner
$(HANDOFF_WORK)/context.v: $(HANDOFF_NETLIST) scripts/handoff/context_netlist.py
	python3 scripts/handoff/context_netlist.py $< $@

$(HANDOFF_WORK)/context/%.references: $(HANDOFF_SIGNOFF)/report.json
	@mkdir -p $(dir $@)
	grep -P '^reference\t' $(HANDOFF_SIGNOFF)/timing/$(call handoff_mode,$*)/$(call handoff_corner,$*)/sta.tsv | cut -f2,3 > $@
	@test -s $@ || { echo "$@: sign-off names no reference register"; exit 1; }

$(HANDOFF_WORK)/context/%.arrivals: export HANDOFF_LIBS = $(call handoff_libs,$(call handoff_corner,$*))
$(HANDOFF_WORK)/context/%.arrivals: export HANDOFF_ODB = $(HANDOFF_LAYOUT).odb
$(HANDOFF_WORK)/context/%.arrivals: export HANDOFF_SPEF = $(HANDOFF_SIGNOFF)/parasitics/$(call handoff_corner,$*).spef
$(HANDOFF_WORK)/context/%.arrivals: export HANDOFF_SDC = $(HANDOFF_DIR)/sdc/tss_$(call handoff_mode,$*).sdc
$(HANDOFF_WORK)/context/%.arrivals: export HANDOFF_CONTEXT_SDC = $(HANDOFF_WORK)/context_sdc/tss_$(call handoff_mode,$*).sdc
$(HANDOFF_WORK)/context/%.arrivals: export HANDOFF_REFERENCES = $(HANDOFF_WORK)/context/$*.references
$(HANDOFF_WORK)/context/%.arrivals: export HANDOFF_ARRIVALS = $@
$(HANDOFF_WORK)/context/%.arrivals: $(HANDOFF_WORK)/context/%.references $(HANDOFF_CONTEXT_SDC) $(HANDOFF_SDC) $(HANDOFF_SEQ_LIBS) \
                                    scripts/handoff/reference_arrival.tcl tools/timing_report.tcl
	$(call layout_stage,scripts/handoff/reference_arrival.tcl,$(HANDOFF_WORK)/context/$*.arrivals.log)

$(HANDOFF_WORK)/context/%.inputs: export HANDOFF_LIBS = $(call handoff_libs,$(call handoff_corner,$*))
$(HANDOFF_WORK)/context/%.inputs: export HANDOFF_ODB = $(HANDOFF_LAYOUT).odb
$(HANDOFF_WORK)/context/%.inputs: export HANDOFF_SPEF = $(HANDOFF_SIGNOFF)/parasitics/$(call handoff_corner,$*).spef
$(HANDOFF_WORK)/context/%.inputs: export HANDOFF_SDC = $(HANDOFF_DIR)/sdc/tss_$(call handoff_mode,$*).sdc
$(HANDOFF_WORK)/context/%.inputs: export HANDOFF_SIGNOFF_TABLE = $(HANDOFF_SIGNOFF)/timing/$(call handoff_mode,$*)/$(call handoff_corner,$*)/sta.tsv
$(HANDOFF_WORK)/context/%.inputs: export HANDOFF_INPUT_PATHS = $@
$(HANDOFF_WORK)/context/%.inputs: $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_SDC) $(HANDOFF_SEQ_LIBS) scripts/handoff/input_paths.tcl \
                                    tools/timing_report.tcl
	@mkdir -p $(dir $@)
	$(call layout_stage,scripts/handoff/input_paths.tcl,$(HANDOFF_WORK)/context/$*.inputs.log)

$(HANDOFF_WORK)/context/%.max: export HANDOFF_LIBS = $(call handoff_libs,$(call handoff_corner,$*))
$(HANDOFF_WORK)/context/%.max: export HANDOFF_LIBERTY = $(HANDOFF_DIR)/lib/tss_$*.lib
$(HANDOFF_WORK)/context/%.max: export HANDOFF_WRAPPER = $(HANDOFF_WORK)/context.v
$(HANDOFF_WORK)/context/%.max: export HANDOFF_CONTEXT_SDC = $(HANDOFF_WORK)/context_sdc/tss_$(call handoff_mode,$*).sdc
$(HANDOFF_WORK)/context/%.max: export HANDOFF_PORTS = $(HANDOFF_WORK)/context/$*
$(HANDOFF_WORK)/context/%.max: $(HANDOFF_DIR)/lib/tss_%.lib $(HANDOFF_WORK)/context.v $(HANDOFF_CONTEXT_SDC) \
                               scripts/handoff/model_context.tcl
	@mkdir -p $(dir $@)
	$(call layout_stage,scripts/handoff/model_context.tcl,$(HANDOFF_WORK)/context/$*.log)

HANDOFF_CONTEXTS = $(patsubst $(HANDOFF_DIR)/lib/tss_%.lib,%,$(HANDOFF_LIBERTY))
.SECONDARY: $(foreach run,$(HANDOFF_CONTEXTS),$(HANDOFF_WORK)/context/$(run).references)
handoff_check_liberty: $(foreach run,$(HANDOFF_CONTEXTS),$(foreach kind,max arrivals inputs,$(HANDOFF_WORK)/context/$(run).$(kind)))
	@failed=0; for run in $(HANDOFF_CONTEXTS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  $(HANDOFF_CHECK) liberty $(HANDOFF_DIR)/lib/tss_$$run.lib $(HANDOFF_SIGNOFF)/timing/$$mode/$$corner/sta.tsv \
	    $(HANDOFF_WORK)/context/$$run.arrivals $(HANDOFF_WORK)/context/$$run.inputs $(HANDOFF_WORK)/context/$$run || failed=1; \
	done; exit $$failed

# faults
# Each check must fail on a view with one known fault, with the FAIL line named.
# $(call handoff_fault,CHECK,LOG,EXPECTED)
HANDOFF_FAULTS = $(HANDOFF_WORK)/faults
define handoff_fault
	@$(1) > $(2) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -- "$(3)" $(2) && ! grep -q "cannot run" $(2); then \
	  echo "$(notdir $(2)): caught"; grep "^FAIL" $(2) | sed 's/^/  /'; \
	else \
	  echo "$(notdir $(2)): NOT CAUGHT (exit $$status)"; tail -5 $(2); exit 1; \
	fi
endef

handoff_fault_gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON_EXE) scripts/handoff/plant_faults.py gds $< $(HANDOFF_FAULTS)/tss.gds
	$(call handoff_fault,$(PYTHON_EXE) scripts/handoff/check_views.py gds $(HANDOFF_FAULTS)/tss.gds $(HANDOFF_LAYOUT).def $(HANDOFF_SIGNOFF)/report.json,$(HANDOFF_FAULTS)/gds.log,^FAIL  bounding box)

handoff_fault_lef: $(HANDOFF_LEF)
	@mkdir -p $(HANDOFF_FAULTS)
	python3 scripts/handoff/plant_faults.py lef $< $(HANDOFF_FAULTS)/tss.lef
	$(call handoff_fault,$(HANDOFF_CHECK) lef $(HANDOFF_FAULTS)/tss.lef $(HANDOFF_LAYOUT).def $(KEEPOUT_SIZE) $(KEEPOUT_CORNER),$(HANDOFF_FAULTS)/lef.log,^FAIL  each on the DEF's layer and place)

# A part with its keep-out at another corner must fail its check on an
# abstract opened at the north-east corner, where the phone part has it.
handoff_fault_lef_corner: $(HANDOFF_WORK)/raw.lef $(HANDOFF_LAYOUT).def
	@mkdir -p $(HANDOFF_FAULTS)
	python3 scripts/handoff/abstract_lef.py $< $(HANDOFF_LAYOUT).def $(TECH_LEF) $(KEEPOUT_SIZE) north-east $(HANDOFF_FAULTS)/tss_north_east.lef
	$(call handoff_fault,$(HANDOFF_CHECK) lef $(HANDOFF_FAULTS)/tss_north_east.lef $(HANDOFF_LAYOUT).def $(KEEPOUT_SIZE) $(KEEPOUT_CORNER),$(HANDOFF_FAULTS)/lef_corner.log,^FAIL  M1 obstruction .* none in the $(KEEPOUT_CORNER) keep-out. but)

# A build with spare cells also drops a spare tie cell, which has no
# connections at all but must stay in the logic netlist.
handoff_fault_netlist: $(HANDOFF_NETLIST) $(HANDOFF_LOGIC)
	@mkdir -p $(HANDOFF_FAULTS)
	python3 scripts/handoff/plant_faults.py netlist $(HANDOFF_LOGIC) $(HANDOFF_FAULTS)/tss_logic.v
	$(call handoff_fault,$(HANDOFF_CHECK) netlist $(HANDOFF_NETLIST) $(HANDOFF_FAULTS)/tss_logic.v $(HANDOFF_CELL_LEFS),$(HANDOFF_FAULTS)/netlist.log,^FAIL  every logic instance)
ifneq ($(SPARES),)
	python3 scripts/handoff/plant_faults.py spare $(HANDOFF_LOGIC) $(HANDOFF_FAULTS)/tss_logic_spare.v
	$(call handoff_fault,$(HANDOFF_CHECK) netlist $(HANDOFF_NETLIST) $(HANDOFF_FAULTS)/tss_logic_spare.v $(HANDOFF_CELL_LEFS),$(HANDOFF_FAULTS)/netlist_spare.log,^FAIL  every logic instance .*missing 1: spare_)
endif

handoff_fault_spef: $(HANDOFF_LOGIC) $(HANDOFF_DIR)/spef/tss_SS.spef
	@mkdir -p $(HANDOFF_FAULTS)
	python3 scripts/handoff/plant_faults.py spef $(HANDOFF_DIR)/spef/tss_SS.spef $(HANDOFF_FAULTS)/tss_SS.spef
	$(call handoff_fault,$(HANDOFF_CHECK) spef $(HANDOFF_LOGIC) $(HANDOFF_FAULTS)/tss_SS.spef,$(HANDOFF_FAULTS)/spef.log,^FAIL  tss_SS.spef: .* without 1)

handoff_fault_sdc: $(HANDOFF_SDC)
	@mkdir -p $(HANDOFF_FAULTS)
	python3 scripts/handoff/plant_faults.py sdc $(HANDOFF_DIR)/sdc $(HANDOFF_FAULTS)/sdc
	$(call handoff_fault,$(HANDOFF_CHECK) sdc $(HANDOFF_FAULTS)/sdc $(HANDOFF_CONFIG) $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_SIGNOFF)/timing,$(HANDOFF_FAULTS)/sdc.log,^FAIL  func: tss_func.sdc)

handoff_fault_chains: handoff_check_chains
	@mkdir -p $(HANDOFF_FAULTS)
	python3 scripts/handoff/plant_faults.py chains $(HANDOFF_CHAINS) $(HANDOFF_FAULTS)/tss_chains.txt
	$(call handoff_fault,$(HANDOFF_CHECK) chains $(HANDOFF_FAULTS)/tss_chains.txt $(HANDOFF_SCAN_DIR),$(HANDOFF_FAULTS)/chains.log,^FAIL  chain 5: .*shifted as)

# The typical model handed over as the slow one, a mix-up of corners
HANDOFF_SWAPPED = $(HANDOFF_FAULTS)/tss_func_SS.lib
$(HANDOFF_SWAPPED): $(HANDOFF_DIR)/lib/tss_func_TT.lib
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_FAULTS)/func_SS.max: export HANDOFF_LIBS = $(call handoff_libs,SS)
$(HANDOFF_FAULTS)/func_SS.max: export HANDOFF_LIBERTY = $(HANDOFF_SWAPPED)
$(HANDOFF_FAULTS)/func_SS.max: export HANDOFF_WRAPPER = $(HANDOFF_WORK)/context.v
$(HANDOFF_FAULTS)/func_SS.max: export HANDOFF_CONTEXT_SDC = $(HANDOFF_WORK)/context_sdc/tss_func.sdc
$(HANDOFF_FAULTS)/func_SS.max: export HANDOFF_PORTS = $(HANDOFF_FAULTS)/func_SS
$(HANDOFF_FAULTS)/func_SS.max: $(HANDOFF_SWAPPED) $(HANDOFF_WORK)/context.v $(HANDOFF_CONTEXT_SDC) scripts/handoff/model_context.tcl
	$(call layout_stage,scripts/handoff/model_context.tcl,$(HANDOFF_FAULTS)/func_SS.context.log)

handoff_fault_liberty: $(HANDOFF_FAULTS)/func_SS.max $(HANDOFF_WORK)/context/func_SS.arrivals $(HANDOFF_WORK)/context/func_SS.inputs
	$(call handoff_fault,$(HANDOFF_CHECK) liberty $(HANDOFF_SWAPPED) $(HANDOFF_SIGNOFF)/timing/func/SS/sta.tsv $(HANDOFF_WORK)/context/func_SS.arrivals $(HANDOFF_WORK)/context/func_SS.inputs $(HANDOFF_FAULTS)/func_SS,$(HANDOFF_FAULTS)/liberty.log,^FAIL  clocked setup)

# The slow model with one input's setup 15 ps optimistic, an input whose worst
# path sign-off's table does not hold. Only the move to that path shows it as
# optimistic, since the table's figure alone leaves it pessimistic.
HANDOFF_HIDDEN      = $(HANDOFF_FAULTS)/hidden/tss_func_SS.lib
HANDOFF_HIDDEN_PORT = $(HANDOFF_FAULTS)/hidden/tss_func_SS.port
$(HANDOFF_HIDDEN) $(HANDOFF_HIDDEN_PORT) &: $(HANDOFF_DIR)/lib/tss_func_SS.lib $(HANDOFF_WORK)/context/func_SS.inputs scripts/handoff/plant_faults.py
	@mkdir -p $(dir $@)
	python3 scripts/handoff/plant_faults.py hidden $< $(HANDOFF_HIDDEN) $(HANDOFF_SIGNOFF)/timing/func/SS/sta.tsv $(HANDOFF_WORK)/context/func_SS.inputs

$(HANDOFF_FAULTS)/hidden/func_SS.max: export HANDOFF_LIBS = $(call handoff_libs,SS)
$(HANDOFF_FAULTS)/hidden/func_SS.max: export HANDOFF_LIBERTY = $(HANDOFF_HIDDEN)
$(HANDOFF_FAULTS)/hidden/func_SS.max: export HANDOFF_WRAPPER = $(HANDOFF_WORK)/context.v
$(HANDOFF_FAULTS)/hidden/func_SS.max: export HANDOFF_CONTEXT_SDC = $(HANDOFF_WORK)/context_sdc/tss_func.sdc
$(HANDOFF_FAULTS)/hidden/func_SS.max: export HANDOFF_PORTS = $(HANDOFF_FAULTS)/hidden/func_SS
$(HANDOFF_FAULTS)/hidden/func_SS.max: $(HANDOFF_HIDDEN) $(HANDOFF_WORK)/context.v $(HANDOFF_CONTEXT_SDC) scripts/handoff/model_context.tcl
	$(call layout_stage,scripts/handoff/model_context.tcl,$(HANDOFF_FAULTS)/hidden/func_SS.context.log)

handoff_fault_liberty_hidden: $(HANDOFF_FAULTS)/hidden/func_SS.max $(HANDOFF_HIDDEN_PORT) $(HANDOFF_WORK)/context/func_SS.arrivals \
                              $(HANDOFF_WORK)/context/func_SS.inputs
	$(call handoff_fault,$(HANDOFF_CHECK) liberty $(HANDOFF_HIDDEN) $(HANDOFF_SIGNOFF)/timing/func/SS/sta.tsv $(HANDOFF_WORK)/context/func_SS.arrivals $(HANDOFF_WORK)/context/func_SS.inputs $(HANDOFF_FAULTS)/hidden/func_SS,$(HANDOFF_FAULTS)/liberty_hidden.log,^FAIL  input setup: .* outside: .*$$(sed 's/[][]/\\&/g' $(HANDOFF_HIDDEN_PORT)) setup +)
