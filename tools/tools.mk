# Commands of the team's synthesis, layout, simulation and equivalence tools.
# The Makefile calls these macros only, so a change of tools stays in this folder.

THREADS ?= 8

# A speed grade's settings may add RTL defines and change the core period that
# the bench runs at.
RTL_DEFINES   ?=
SIM_PERIOD_NS ?= 1.25

# synthesis: $(call synthesize,OUT_DIR[,RTL_FILES]), of the design's RTL unless
# other files are given
define synthesize
	@mkdir -p $(1) && rm -f $(1)/run.json
	@echo "synthesis of $(DESIGN_NAME) into $(1)"
	@SYNTH_OUT=$(1) SYNTH_TOP=$(DESIGN_NAME) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(LIB_FILES)" SYNTH_MACRO_LIBS="$(MACRO_LIB_FILES)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_LEFS="$(SC_LEFS) $(MACRO_LEFS)" \
	SYNTH_FILES="$(if $(2),$(2),$(RTL_FILES))" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(FLOW_SDC) \
	gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]|^cells|^area|^worst slack" $(1)/synth.log
endef

# Hold repair tops up ends that meet the margin unless told not to. A build's
# settings ask for repair of the missed ends alone with HOLD_MISSED_ONLY.
ifneq ($(HOLD_MISSED_ONLY),)
export HOLD_REPAIR_OPTIONS = -hold_missed_only
endif

# layout stage: $(call layout_stage,SCRIPT,LOG)
define layout_stage
	@echo "layout stage $(1), log in $(2)"
	@laypnr -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@tools/check_layout_log.sh $(2)
endef

# equivalence of a netlist with the RTL: $(call prove,NETLIST,STAGES_DIR,WORK_DIR)
# A placed netlist comes without its scan_out ports, and the reference drops them
# too; a synthesized one keeps them (PROVE_REMOVE_PORTS empty).
PROVE_REMOVE_PORTS ?= scan_out
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
define prove
	@echo "equivalence of $(1) with the RTL, in $(3)"
	@rm -rf $(3) && mkdir -p $(3)/in
	@cp $(1) $(3)/in/net.v
	@cp -r $(2) $(3)/in/stages
	@gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES) $(MACRO_LIB_FILES)) \
	  $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --remove-port ,$(PROVE_REMOVE_PORTS)) --findings $(3)/in/findings.txt \
	  -o $(3)/in/ref.v $(RTL_FILES) > $(3)/ref.log 2>&1 \
	  || { tail -20 $(3)/ref.log; exit 1; }
	@tools/equiv_job.sh "$(LIB_FILES) $(MACRO_LIB_FILES)" > $(3)/job.yaml
	@cd $$(realpath $(3)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -20 eqcheck.log; exit 1; }
	@tail -1 $(3)/eqcheck.log
endef

# kit cells that the RTL instantiates: the clock gate, the reset select and
# revision B's tie cells
RTL_CELL_MODELS = asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# every bench run in the simulator, four-state: $(call simulate,OUT_DIR)
# SIM_RUNS holds the runs' plusargs with commas for blanks. The clock gate is
# the kit's cell, so its model comes from the installed platform.
define simulate
	@mkdir -p $(1)
	@failed=0; for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); log=$(1)/$$(echo $$run | tr -d '+' | tr '=,' '__').log; \
	  poppy sim --timescale 1ns/1ps $(addprefix -D ,$(RTL_DEFINES)) $(foreach define,$(SIM_DEFINES),-D "$(define)") \
	    $(addprefix -I ,$(SIM_INCLUDES)) $(SIM_FILES) \
	    $(addprefix -v $(PLATFORM_DIR)/verilog/stdcell/,$(RTL_CELL_MODELS)) \
	    --top tss_tb $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  printf '%-26s %s\n' "$$args" "$$(tail -1 $$log)"; \
	  tail -1 $$log | grep -qx "BENCH PASS" || failed=1; \
	done; exit $$failed
endef

# one run of a bench of the scan and reset checks, with its log:
# $(call simulate_bench,TOP,FILES,LIBRARIES,PLUSARGS,LOG)
# Libraries are read with -v, so only the cells in use are elaborated. A gate
# netlist runs from X without its specify blocks. The exit status is the
# simulator's, and a recipe reads the verdict from the log's last line.
SIM_THREADS ?= 4
simulate_bench = poppy sim --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) $(addprefix -D ,$(RTL_DEFINES)) -I tb/scan \
  $(2) $(addprefix -v ,$(3)) --top $(1) $(4) > $(5) 2>&1
