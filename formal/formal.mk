# Proofs for the mutants that no bench run can show, in SymbiYosys.
# A proof that fails, times out or ends undecided fails the target.

# A speed grade proves its own RTL copies, with its defines, in its own folder.
FORMAL_DIR    ?= build/formal
FORMAL_SRC    ?= rtl
FORMAL_GEN    = $(FORMAL_DIR)/gen
FORMAL_PROOFS = clock_gates bist_settle hazard_bypass_scheduler hazard_bypass_table \
                fill_address_scheduler fill_address_axi
FORMAL_RTL    = $(RTL_FILES)
FORMAL_SLANG  = read_slang $(addprefix -D ,$(RTL_DEFINES))
FORMAL_CUT    = $(addprefix --blackboxed-module ,tss_tap tss_cmd_decoder tss_hazard_table tss_prefetch_queue \
                  tss_addr_gen tss_spill_packer tss_fill_packer tss_axi_master)

.PHONY: formal
formal: $(foreach proof,$(FORMAL_PROOFS),$(FORMAL_DIR)/$(proof).pass)
	@cat $^

# Each proof's script, with the RTL copies, folder and defines of this build
.PRECIOUS: $(FORMAL_DIR)/sby/%.sby
$(FORMAL_DIR)/sby/%.sby: formal/%.sby formal/formal.mk
	@mkdir -p $(dir $@)
	sed -e 's|^rtl/|$(FORMAL_SRC)/|' -e 's|^build/formal/|$(FORMAL_DIR)/|' -e 's|^read_slang |$(FORMAL_SLANG) |' $< > $@

$(FORMAL_DIR)/%.pass: $(FORMAL_DIR)/sby/%.sby $(FORMAL_GEN)/%_proof.sv $(wildcard formal/*.v formal/*.sv formal/*.svh)
	@rm -f $@
	@echo "proof $*, log in $(FORMAL_DIR)/$*.log"
	@sby -f -d $(FORMAL_DIR)/$* $< > $(FORMAL_DIR)/$*.log 2>&1 \
	  || { grep -E "failed assertion|DONE" $(FORMAL_DIR)/$*.log; exit 1; }
	@grep -q "^PASS" $(FORMAL_DIR)/$*/status
	@printf '%-24s %s in %s s\n' $* "$$(cut -d' ' -f1 $(FORMAL_DIR)/$*/status)" \
	  "$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))/\1/p' $(FORMAL_DIR)/$*.log)" > $@

# mutants, each a copy of one RTL file with one change
$(FORMAL_GEN)/tss_mbist_m90.sv: $(FORMAL_SRC)/tss_mbist.sv formal/mutate.py
	@mkdir -p $(FORMAL_GEN)
	python3 formal/mutate.py $< $@ --module tss_mbist=tss_mbist_m90 \
	  --replace "settled_q <= 2'b00;" "settled_q <= 2'b01;"

$(FORMAL_GEN)/tss_hazard_table_m91.sv: $(FORMAL_SRC)/tss_hazard_table.sv formal/mutate.py
	@mkdir -p $(FORMAL_GEN)
	python3 formal/mutate.py $< $@ --module tss_hazard_table=tss_hazard_table_m91 \
	  --replace "wr_sel[k] ? wr_match : stored_match[k]" "wr_sel[k] ? 1'b0 : stored_match[k]"

# The reset condition stuck at 0 for the address alone, so the load still acts in reset.
$(FORMAL_GEN)/tss_scheduler_m104.sv: $(FORMAL_SRC)/tss_scheduler.sv formal/mutate.py
	@mkdir -p $(FORMAL_GEN)
	python3 formal/mutate.py $< $@ --module tss_scheduler=tss_scheduler_m104 \
	  --replace "fill_job_addr    <= '0;" "if (fill_send) fill_job_addr <= fill_calc_addr;"

# port lists
$(FORMAL_GEN)/top.json: $(FORMAL_RTL) formal/cells.sv formal/macros.sv $(FORMAL_GEN)/tss_mbist_m90.sv
	yosys -q -p "read_verilog -sv -lib formal/macros.sv; \
	  $(FORMAL_SLANG) $(FORMAL_CUT) --top tss --top tss_mbist_m90 formal/cells.sv $(FORMAL_RTL) $(FORMAL_GEN)/tss_mbist_m90.sv; \
	  write_json $@"

$(FORMAL_GEN)/scheduler.json: $(FORMAL_SRC)/tss_pkg.sv $(FORMAL_SRC)/tss_scheduler.sv $(FORMAL_GEN)/tss_scheduler_m104.sv
	@mkdir -p $(FORMAL_GEN)
	yosys -q -p "$(FORMAL_SLANG) --top tss_scheduler --top tss_scheduler_m104 $^; write_json $@"

$(FORMAL_GEN)/table.json: $(FORMAL_SRC)/tss_pkg.sv formal/cells.sv $(FORMAL_SRC)/tss_clock_gate.sv $(FORMAL_SRC)/tss_hazard_table.sv \
                          $(FORMAL_GEN)/tss_hazard_table_m91.sv
	@mkdir -p $(FORMAL_GEN)
	yosys -q -p "$(FORMAL_SLANG) --top tss_hazard_table --top tss_hazard_table_m91 $^; write_json $@"

$(FORMAL_GEN)/axi.json: $(FORMAL_SRC)/tss_pkg.sv formal/cells.sv $(FORMAL_SRC)/tss_clock_gate.sv $(FORMAL_SRC)/tss_axi_master.sv
	@mkdir -p $(FORMAL_GEN)
	yosys -q -p "$(FORMAL_SLANG) --top tss_axi_master $^; write_json $@"

# proof tops
FORMAL_HARNESS = python3 formal/harness.py

$(FORMAL_GEN)/clock_gates_proof.sv: $(FORMAL_GEN)/top.json formal/harness.py formal/clock_gates.svh
	$(FORMAL_HARNESS) --json $< --name clock_gates_proof --module tss --include clock_gates.svh -o $@

# The claim is compared only outside the bitmap clear. It reaches no other
# load than the decoder's clear_busy input, where it is ORed with the clear.
$(FORMAL_GEN)/bist_settle_proof.sv: $(FORMAL_GEN)/top.json formal/harness.py formal/formal.mk
	$(FORMAL_HARNESS) --json $< --name bist_settle_proof --module tss \
	  --shadow u_design.u_mbist=tss_mbist_m90 --when "bist_claim=!u_design.clear_busy" -o $@

# The copy sees the real compare results only in decision cycles, and any others elsewhere.
$(FORMAL_GEN)/hazard_bypass_scheduler_proof.sv: $(FORMAL_GEN)/scheduler.json formal/harness.py \
                                                formal/hazard_bypass_scheduler.svh
	$(FORMAL_HARNESS) --json $< --name hazard_bypass_scheduler_proof --module tss_scheduler \
	  --copy tss_scheduler --free any_res_hit=res_hit --free any_res_entry=res_entry --free any_res_state=res_state \
	  --drive "res_hit=decide_q ? res_hit : any_res_hit" \
	  --drive "res_entry=decide_q ? res_entry : any_res_entry" \
	  --drive "res_state=decide_q ? res_state : any_res_state" \
	  --when wr_entry=design_wr_valid --include hazard_bypass_scheduler.svh -o $@

$(FORMAL_GEN)/hazard_bypass_table_proof.sv: $(FORMAL_GEN)/table.json formal/harness.py formal/hazard_bypass_table.svh
	$(FORMAL_HARNESS) --json $< --name hazard_bypass_table_proof --module tss_hazard_table \
	  --copy tss_hazard_table_m91 --free any_wr_entry=wr_entry --drive "wr_entry=wr_valid ? wr_entry : any_wr_entry" \
	  --when res_hit=!kept_write_q --when res_entry=!kept_write_q --when res_state=!kept_write_q \
	  --include hazard_bypass_table.svh -o $@

$(FORMAL_GEN)/fill_address_scheduler_proof.sv: $(FORMAL_GEN)/scheduler.json formal/harness.py
	$(FORMAL_HARNESS) --json $< --name fill_address_scheduler_proof --module tss_scheduler \
	  --copy tss_scheduler_m104 --when fill_job_addr=design_fill_job_valid -o $@

$(FORMAL_GEN)/fill_address_axi_proof.sv: $(FORMAL_GEN)/axi.json formal/harness.py
	$(FORMAL_HARNESS) --json $< --name fill_address_axi_proof --module tss_axi_master \
	  --copy tss_axi_master --free any_ar_addr=ar_addr --drive "ar_addr=ar_valid ? ar_addr : any_ar_addr" -o $@

# The 900 MHz grade's restructured modules, each proved equal, register for
# register, to release 1.2's RTL without the define
GRADE_PROOFS = grade_hazard_pick.ys grade_tss_900.ys grade_scheduler.ys grade_cmd_decoder.sby \
               grade_prefetch_queue.sby
.PHONY: grade_proofs
grade_proofs:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; for proof in $(GRADE_PROOFS); do \
	  name=$${proof%.*}; log=$(FORMAL_DIR)/$$name.log; \
	  case $$proof in \
	    *.ys)  yosys -q -s formal/$$proof > $$log 2>&1 ;; \
	    *.sby) sby -f -d $(FORMAL_DIR)/$$name formal/$$proof > $$log 2>&1 \
	             && grep -q "^PASS" $(FORMAL_DIR)/$$name/status ;; \
	  esac; \
	  if [ $$? -eq 0 ]; then echo "$$name: proved"; else echo "$$name: FAIL, log in $$log"; failed=1; fi; \
	done; exit $$failed

# A copy whose grade credit count subtracts the wrong need must fail its proof.
GRADE_PROOF_FAULT_DIR = $(FORMAL_DIR)/grade_proof_fault
.PHONY: grade_proofs_fault
grade_proofs_fault:
	@rm -rf $(GRADE_PROOF_FAULT_DIR) && mkdir -p $(GRADE_PROOF_FAULT_DIR)
	@cp -r rtl $(GRADE_PROOF_FAULT_DIR)/rtl
	@sed -i "s/credits_reserved = credits_kept - CREDIT_W'(front_need_q)/credits_reserved = credits_kept - CREDIT_W'(demand_need_q)/" \
	  $(GRADE_PROOF_FAULT_DIR)/rtl/tss_scheduler.sv
	@! cmp -s rtl/tss_scheduler.sv $(GRADE_PROOF_FAULT_DIR)/rtl/tss_scheduler.sv \
	  || { echo "grade proof fault: the planted change did not apply"; exit 1; }
	@sed 's| rtl/| $(GRADE_PROOF_FAULT_DIR)/rtl/|g' formal/grade_scheduler.ys > $(GRADE_PROOF_FAULT_DIR)/proof.ys
	@if yosys -q -s $(GRADE_PROOF_FAULT_DIR)/proof.ys > $(GRADE_PROOF_FAULT_DIR)/proof.log 2>&1; then \
	  echo "grade proof fault: FAIL, the changed credit count was proved equal"; exit 1; fi
	@grep -m1 -i "unproven\|error" $(GRADE_PROOF_FAULT_DIR)/proof.log
	@echo "grade proof fault: the changed credit count fails the proof, as it must"

# The grade's carry-save row product against release 1.2's two digit pairs.
# Their registers differ, so the two address generators are compared at the
# ports only, as one sequential miter from reset.
GRADE_ROW_LOG = $(FORMAL_DIR)/grade_addr_gen.log
.PHONY: grade_row_product
grade_row_product:
	@mkdir -p $(FORMAL_DIR)
	@rm -f $(FORMAL_DIR)/grade_addr_gen.aig $(GRADE_ROW_LOG)
	@sed -e 's| build/formal/grade_addr_gen.aig| $(FORMAL_DIR)/grade_addr_gen.aig|' -e 's| rtl/| $(FORMAL_SRC)/|g' formal/grade_addr_gen.ys > $(FORMAL_DIR)/grade_addr_gen.ys
	@yosys -q -s $(FORMAL_DIR)/grade_addr_gen.ys > $(GRADE_ROW_LOG) 2>&1 \
	  || { echo "grade_row_product: FAIL, no miter, log in $(GRADE_ROW_LOG)"; exit 1; }
	@timeout 600 yosys-abc -c "read_aiger $(FORMAL_DIR)/grade_addr_gen.aig; print_stats; dprove" >> $(GRADE_ROW_LOG) 2>&1 \
	  || { echo "grade_row_product: FAIL, the proof stopped, log in $(GRADE_ROW_LOG)"; exit 1; }
	@grep -q "Networks are equivalent" $(GRADE_ROW_LOG) \
	  || { grep -E "asserted|Networks are" $(GRADE_ROW_LOG); echo "grade_row_product: FAIL, log in $(GRADE_ROW_LOG)"; exit 1; }
	@echo "grade_row_product: proved, $$(sed -n 's/.*Networks are equivalent. *Time = *\([0-9.]*\) sec.*/\1/p' $(GRADE_ROW_LOG)) s in the prover"

# A copy with one carry term of the grade's first adder row changed must fail.
GRADE_ROW_FAULT_DIR = $(FORMAL_DIR)/grade_row_product_fault
.PHONY: grade_row_product_fault
grade_row_product_fault:
	@rm -rf $(GRADE_ROW_FAULT_DIR) && mkdir -p $(GRADE_ROW_FAULT_DIR)
	@cp -r $(FORMAL_SRC) $(GRADE_ROW_FAULT_DIR)/rtl
	@sed -i 's/| (digit_term\[1\] & digit_term\[2\])) << 1;/| (digit_term[1] \& digit_term[3])) << 1;/' \
	  $(GRADE_ROW_FAULT_DIR)/rtl/tss_addr_gen.sv
	@! cmp -s $(FORMAL_SRC)/tss_addr_gen.sv $(GRADE_ROW_FAULT_DIR)/rtl/tss_addr_gen.sv \
	  || { echo "grade_row_product_fault: the planted change did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory grade_row_product FORMAL_SRC=$(GRADE_ROW_FAULT_DIR)/rtl \
	    FORMAL_DIR=$(GRADE_ROW_FAULT_DIR); then \
	  echo "grade_row_product_fault: FAIL, the changed adder row was proved equal"; exit 1; fi
	@grep -q "Networks are not equivalent" $(GRADE_ROW_FAULT_DIR)/grade_addr_gen.log \
	  || { echo "grade_row_product_fault: FAIL, the proof did not run to a verdict"; exit 1; }
	@echo "grade_row_product_fault: the changed adder row fails the proof, as it must"

# Sign-off's mutant check counts bench runs only. Its survivors 22 and 24 sit in
# the grade's victim pick, and the grade's register-by-register proof must fail
# on each. Each change is applied at every use of its line, the superset of the
# single instance that sign-off mutated.
GRADE_MUTANT_DIR = $(FORMAL_DIR)/grade_mutants
.PHONY: grade_mutants
grade_mutants:
	@rm -rf $(GRADE_MUTANT_DIR) && mkdir -p $(GRADE_MUTANT_DIR)
	@failed=0; for number in 22 24; do \
	  dir=$(GRADE_MUTANT_DIR)/$$number; mkdir -p $$dir && cp -r rtl $$dir/rtl; \
	  case $$number in \
	    22) sed -i "s/best = best | (select\[k\]/best = (best | 21'h400) | (select[k]/" $$dir/rtl/tss_hazard_table.sv ;; \
	    24) sed -i "s/(first.key >= second.key));/(first.key >= (second.key ^ 14'h2000)));/" $$dir/rtl/tss_hazard_table.sv ;; \
	  esac; \
	  if cmp -s rtl/tss_hazard_table.sv $$dir/rtl/tss_hazard_table.sv; then \
	    echo "mutant $$number: FAIL, the change did not apply"; failed=1; continue; fi; \
	  sed "s| rtl/| $$dir/rtl/|g" formal/grade_hazard_pick.ys > $$dir/proof.ys; \
	  if yosys -q -s $$dir/proof.ys > $$dir/proof.log 2>&1; then \
	    echo "mutant $$number: FAIL, proved equal to release 1.2"; failed=1; \
	  elif grep -q "unproven" $$dir/proof.log; then \
	    echo "mutant $$number: caught, $$(grep -o '[0-9]* unproven' $$dir/proof.log | head -1) points"; \
	  else echo "mutant $$number: FAIL, the proof did not run, log in $$dir/proof.log"; failed=1; fi; \
	done; exit $$failed
