# Asabra-TSS

Asabra-TSS is the tile-memory spill and prefetch scheduler of a mobile GPU's shader core. When a tile's records overflow the tile buffer, it evicts them to DRAM over a 256-bit AXI4 master in a swizzled layout, and it prefetches them again ahead of the tile's next pass. It is built in ASAP7 at 800 MHz as one flat block of about 50,000 placed cells and ten SRAM macros, with scan, memory BIST and an IEEE 1149.1 TAP.

The design is not signed off.

## Targets

| target | specification | measured |
|---|---|---|
| core clock (`func`, `capture`, `bist`) | 800 MHz at SS, 0.63 V, 100 C, 5% OCV | |
| scan shift clock | 100 MHz | |
| TAP clock | 50 MHz, asynchronous | |
| hold | met at SS and FF in every mode | |
| outline | height 1.25 times width | |
| utilization (routed) | 53% | |
| keep-out, north-east corner | 24 x 24 um, no cells or routing on M1 to M7 | |
| static IR drop at peak load | 2.4% per rail | |
| SLVT share | at most 25% of cells | |
| scan chains | 16, lengths within 2% | |
| BIST run | under 20,000 core cycles | |
| spill and fill throughput | 1.0 beat per cycle each | |
| command to first AXI read | at most 8 cycles | |
| size | about 50,000 placed cells | |

## Running the checks

`make ci` runs what continuous integration runs: the sign-off command's lock, design and bench checks, synthesis and the layout flow through global placement and scan stitching, an equivalence proof of the placed netlist against the RTL, the early sign-off run on the placed layout, and the floorplan check in `scripts/check_floorplan.tcl` on that layout and on one with known faults (`tests/cases/`). `.ci/run` calls it.

The stages can also be run one at a time (`make synth`, `floorplan`, `power_grid`, `scan_swap`, `place`, `scan_stitch`). Each saves its database and DEF in `build/flow/` and starts from the one before, so make repeats only the stages whose inputs changed.

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/tss.toml`. Synthesis, layout, simulation and equivalence run on the tools described in `tools/README.rst`, which also gives their versions. OpenROAD runs the floorplan check.
