# Patched copies of the RTL and bench that the shipped parts are built from:
# ECO 1's patches on rtl/ and tb/, then ECO 2's on that copy. The ECOs' layout
# stages, which made releases 1.2 and 1.5 on earlier layouts, are not part of
# the build (eco/eco.mk, eco/eco2.mk). A copy replaces only the files whose
# content changed, so a change to the bench alone does not start synthesis.

include eco/eco1/eco.mk
ECO_DIR      = build/eco1
ECO_SRC      = $(ECO_DIR)/src
ECO2_DIR     = build/eco2
ECO2_SRC     = $(ECO2_DIR)/src
ECO2_PATCHES = $(wildcard eco/eco2/*.patch)

.PHONY: eco_src eco2_src

eco_src: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.svh tb/*/*.sv)
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	scripts/update_copy.sh $(ECO_SRC).new $(ECO_SRC)
	touch $@

eco2_src: $(ECO2_SRC)/patched
$(ECO2_SRC)/patched: $(ECO_SRC)/patched $(ECO2_PATCHES)
	rm -rf $(ECO2_SRC).new && mkdir -p $(ECO2_SRC).new
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO2_SRC).new/
	for patch in $(ECO2_PATCHES); do patch -p1 -d $(ECO2_SRC).new < $$patch || exit 1; done
	scripts/update_copy.sh $(ECO2_SRC).new $(ECO2_SRC)
	touch $@
