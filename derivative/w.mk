# Derivative W: the phone part's function in a landscape outline, release 1.7

W_MAKE = $(MAKE) --no-print-directory GRADE=w
W_DIR  = build/w

# patched sources, bench and identity
include derivative/w_function.mk

# the project's own checks on the derivative's layout
include derivative/w_checks.mk

# the IDCODE shifted out of the routed netlist
include derivative/w_idcode.mk

# hand-off views of both bins
include derivative/w_handoff.mk

.PHONY: w w_final w_placed signoff_900_w signoff_w_800

# the full-layer layout, from synthesis of the patched RTL to the GDS
w: w_src macro_libs
	$(W_MAKE) final

# in CI: the stitched netlist of the placed flow proved equal to the RTL, and
# each bin's constraints and taps on the placed DEF
W_EARLY = signoff/tss_900_w.toml signoff/tss_w.toml
w_placed: w_src macro_libs
	$(W_MAKE) equiv
	$(W_MAKE) early EARLY_CONFIGS="$(W_EARLY)"

# Each bin's whole sign-off of the one layout. The feed points are written
# from the final DEF and must equal the committed file first.
signoff_900_w: w
	$(W_MAKE) power_sources
	signoff run signoff/tss_900_w.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/tss_900_w; status=$$?; \
	$(call signoff_passed,$(SIGNOFF_DIR)/tss_900_w) || status=1; \
	[ $$status -eq 0 ]

signoff_w_800: w
	$(W_MAKE) power_sources
	signoff run signoff/tss_w.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/tss_w; status=$$?; \
	$(call signoff_passed,$(SIGNOFF_DIR)/tss_w) || status=1; \
	[ $$status -eq 0 ]

# tracks that the global route uses across each staging channel, against the
# channel's tracks (pair, line, layer, width in um, used, tracks, under straps)
.PHONY: w_channels
w_channels: export CHANNEL_ODB = $(W_DIR)/flow/7_global_route.odb
w_channels: export CHANNEL_OUT = $(W_DIR)/flow/channel_tracks.txt
w_channels:
	$(W_MAKE) w_channels_run

.PHONY: w_channels_run
w_channels_run: $(FLOW_DIR)/7_global_route.odb flow/channel_tracks.tcl
	$(call layout_stage,flow/channel_tracks.tcl,$(FLOW_DIR)/channel_tracks.log)
	@cat $(CHANNEL_OUT)
