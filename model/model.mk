# Ordering models: rumur turns each Murphi model into a C checker, which is built and run here

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS  := -O2 -mcx16 -std=c11

# second size of the message model: a third tile, one record per tile
MODEL_WIDE := -e 's/^  TILES     : 2;/  TILES     : 3;/' \
              -e 's/^  RECORDS   : 2;/  RECORDS   : 1;/' \
              -e 's/^  MAX_OPEN  : 2;/  MAX_OPEN  : 1;/'

# planted faults, run:value, each of which must give a counterexample
MODEL_FAULTS := messages:1 messages:2 messages:3 messages:4 messages:5 messages:6 messages:7 \
                messages:9 messages:10 \
                messages_wide:8 pipeline:1 pipeline:2 pipeline:3 pipeline:4

MODEL_RUNS := messages messages_wide pipeline

.PHONY: model model-faults
.SECONDARY: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).m $(MODEL_BUILD)/$(run).c $(MODEL_BUILD)/$(run).bin)

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/messages.m: model/tss_messages.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/messages_wide.m: model/tss_messages.m
	@mkdir -p $(@D)
	sed $(MODEL_WIDE) $< > $@
	test $$(grep -c -e '^  TILES     : 3;' -e '^  RECORDS   : 1;' -e '^  MAX_OPEN  : 1;' $@) -eq 3

$(MODEL_BUILD)/pipeline.m: model/tss_pipeline.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or any error, deadlock or liveness failure stops make here.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	@echo "$*: $$(grep 'states,' $(MODEL_BUILD)/$*.log | tail -1 | tr -s ' \t' ' ')"
	touch $@

model-faults: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.m)
	@mkdir -p $(MODEL_BUILD)/faults
	@for run in $(MODEL_FAULTS); do \
	  name=$${run%%:*}; fault=$${run##*:}; base=$(MODEL_BUILD)/faults/$$name-$$fault; \
	  sed -e "s/^  FAULT : 0;/  FAULT : $$fault;/" $(MODEL_BUILD)/$$name.m > $$base.m; \
	  grep -q "^  FAULT : $$fault;" $$base.m || exit 1; \
	  rumur --quiet --threads 1 --output $$base.c $$base.m || exit 1; \
	  gcc $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread || exit 1; \
	  if timeout $(MODEL_TIMEOUT) $$base.bin > $$base.log 2>&1; then \
	    echo "$$name fault $$fault: no counterexample"; exit 1; \
	  fi; \
	  found=$$(grep -m1 -A2 'error trace' $$base.log | tail -1 | sed 's/^[[:space:]]*//; s/^.*: //'); \
	  [ -n "$$found" ] || found=$$(grep -m1 'violated' $$base.log | sed 's/^[[:space:]]*//'); \
	  [ -n "$$found" ] || { echo "$$name fault $$fault: no trace"; exit 1; }; \
	  echo "$$name fault $$fault: $$found"; \
	done
