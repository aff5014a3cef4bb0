# Hand-off views of derivative W in both bins

# The one layout is handed over in each bin from that bin's sign-off run. The
# abstract opens the keep-out at the south-east corner, and the README is the
# derivative's own.
HANDOFF_W_PART     = KEEPOUT_CORNER=south-east HANDOFF_README=scripts/handoff/README_w.rst
HANDOFF_W_ARGS     = HANDOFF_FROM=$(W_DIR)/flow HANDOFF_SIGNOFF=$(SIGNOFF_DIR)/tss_900_w \
                     HANDOFF_DIR=$(W_DIR)/handoff_900 HANDOFF_CONFIG=signoff/tss_900_w.toml $(HANDOFF_W_PART)
HANDOFF_W_800_ARGS = HANDOFF_FROM=$(W_DIR)/flow HANDOFF_SIGNOFF=$(SIGNOFF_DIR)/tss_w \
                     HANDOFF_DIR=$(W_DIR)/handoff_800 HANDOFF_CONFIG=signoff/tss_w.toml CORE_PERIOD_PS=1250 \
                     $(HANDOFF_W_PART)

.PHONY: w_handoff
w_handoff:
	$(W_MAKE) handoff handoff_checks handoff_faults $(HANDOFF_W_ARGS)
	$(W_MAKE) handoff handoff_checks handoff_faults $(HANDOFF_W_800_ARGS)
