# ECO 2 on revision B (revision B1, release 1.5): AXI_CACHE, CONFIG register 4,
# made with revision B's spare cells and metal alone. The RTL, reference model
# and bench changes are patches in eco/eco2/, applied to a copy of revision B's
# sources; rtl/ and tb/ stay as released.

ECO2_DIR     = build/eco2
ECO2_SRC     = $(ECO2_DIR)/src
ECO2_PATCHES = $(wildcard eco/eco2/*.patch)
REVB1_MAKE   = $(MAKE) --no-print-directory GRADE=revb1
REVB1_DIR    = build/revb1

.PHONY: eco2_src eco2_synth eco2_sim

# patched copies of revision B's RTL and bench (release 1.2's patched copies)
eco2_src: $(ECO2_SRC)/patched
$(ECO2_SRC)/patched: $(ECO_SRC)/patched $(ECO2_PATCHES)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

# resynthesis of the patched RTL with revision B's script and settings
eco2_synth: eco2_src
	$(REVB1_MAKE) synth

eco2_sim: eco2_src
	$(REVB1_MAKE) sim
