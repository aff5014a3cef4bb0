# Two streams of one final DEF, which must give the same GDS bytes

GDS_REPEAT_DEF ?= $(FLOW_DIR)/9_final.def
GDS_REPEAT_DIR ?= build/gds_repeat
GDS_STREAM      = GDS_VARIANTS="$(GDS_VARIANTS)" $(PYTHON_EXE) scripts/merge_gds.py $(GDS_REPEAT_DEF)

.PHONY: gds_repeat

# A copy of the first stream with its middle byte flipped must then fail the
# same comparison, or the comparison proves nothing. Only exit 1 of cmp counts
# as caught, because exit 2 means that it could not read a file.
gds_repeat: scripts/merge_gds.py
	@test -s $(GDS_REPEAT_DEF) || { echo "gds_repeat: no DEF at $(GDS_REPEAT_DEF)"; exit 1; }
	@mkdir -p $(GDS_REPEAT_DIR)
	rm -f $(GDS_REPEAT_DIR)/first.gds $(GDS_REPEAT_DIR)/second.gds $(GDS_REPEAT_DIR)/fault.gds

	@for run in first second; do \
	  $(GDS_STREAM) $(GDS_REPEAT_DIR)/$$run.gds > $(GDS_REPEAT_DIR)/$$run.log 2>&1 \
	    || { echo "gds_repeat: the $$run stream failed"; tail -3 $(GDS_REPEAT_DIR)/$$run.log; exit 1; }; \
	  grep "^merge_gds:" $(GDS_REPEAT_DIR)/$$run.log; \
	done
	md5sum $(GDS_REPEAT_DIR)/first.gds $(GDS_REPEAT_DIR)/second.gds
	cmp $(GDS_REPEAT_DIR)/first.gds $(GDS_REPEAT_DIR)/second.gds

	@cp $(GDS_REPEAT_DIR)/first.gds $(GDS_REPEAT_DIR)/fault.gds
	@python3 -c 'import os, sys; \
	  file = open(sys.argv[1], "r+b"); middle = os.path.getsize(sys.argv[1]) // 2; \
	  file.seek(middle); byte = file.read(1)[0]; file.seek(middle); file.write(bytes([byte ^ 1]))' \
	  $(GDS_REPEAT_DIR)/fault.gds
	@cmp $(GDS_REPEAT_DIR)/first.gds $(GDS_REPEAT_DIR)/fault.gds > $(GDS_REPEAT_DIR)/fault.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "gds_repeat fault caught: $$(cat $(GDS_REPEAT_DIR)/fault.log)"; \
	else \
	  echo "gds_repeat fault NOT CAUGHT (cmp exit $$status)"; cat $(GDS_REPEAT_DIR)/fault.log; exit 1; \
	fi
	rm -f $(GDS_REPEAT_DIR)/fault.gds
	@echo "gds_repeat: $(GDS_REPEAT_DEF) streams to the same bytes twice"
