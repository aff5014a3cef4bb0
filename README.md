# Asabra-TSS

Asabra-TSS is the tile-memory spill and prefetch scheduler of a mobile GPU's shader core. When a tile's records overflow the tile buffer, it evicts them to DRAM over a 256-bit AXI4 master in a swizzled layout, and it reads them back ahead of the tile's next pass. It is built in ASAP7 at 800 MHz as one flat block with ten SRAM macros, scan, memory BIST and an IEEE 1149.1 TAP. Its behaviour is set out in the Asabra-TSS specification and, port by port, in the interface document, both under `doc/`.

<img src="runs/placed_small.png" alt="placed layout of tss" width="200">

The picture is the placed and scan-stitched layout of run trial-48 (see `runs/`). The design has been taken through placement only. It is not signed off.

## Targets and measured results

Figures come from the named commit and run. Timing is at SS (0.63 V, 100 C) with 5% derates, 10% on the macros and 40 ps setup uncertainty, with ideal clocks, because no clock tree is built yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock (`func`) | 800 MHz at SS | placed WNS +1.4 ps, TNS 0 (after scan stitching) | cc46560, CI flow |
| core clock (`capture`, `bist`), scan shift, TAP clock | 800 MHz, 100 MHz, 50 MHz | not measured (only `func` is timed in the flow; sign-off timing of every mode needs routing) | |
| hold at SS and FF | met in every mode | not measured (no clock tree; ideal-clock hold WNS -4.5 ps in `func` at SS) | cc46560, CI flow |
| spill throughput | at least 1.0 beat per cycle | 1.000 | cc46560, bench run workload |
| fill throughput | at least 1.0 beat per cycle | 1.000 | cc46560, bench run workload |
| command to first AXI read | at most 8 cycles | 7 | cc46560, bench run latency |
| BIST run | under 20,000 core cycles | 2,806 (upper bound, counted at the TAP) | cc46560, bench run bist |
| outline | height 1.25 times width | 166.32 x 207.90 um | cc46560, CI flow |
| utilization | 53% on the routed layout | 50.2% placed, before clock tree and repair | cc46560, CI floorplan check |
| keep-out, north-east 24 x 24 um | no cells, no M1 to M7 routing | none found (placed) | cc46560, CI floorplan check |
| scan chains | 16, lengths within 2% | 16 chains of 597 flops, 73 lockup latches | cc46560, CI flow |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) | cc46560, CI floorplan check |
| static IR drop at peak load | 2.4% per rail | not measured | |
| size | about 50,000 placed cells | 40,082 placed cells (no taps), 37,554 synthesized, 48 entries (the top of the range) | cc46560, CI flow |

## What is closed and what is open

Closed: the specification, interface and review table; two ordering models of the tile lifecycle (`make model`, outside CI); the full RTL with 48 hazard entries; a self-checking testbench of twelve runs that pass in the sign-off command's bench check and in the four-state simulator (`make sim`); constraints for the four modes; the flow through floorplan, power grid, scan flop swap, global placement and scan stitching; an equivalence proof of the placed netlist against the RTL; the early sign-off run on the placed layout; the mutants check in CI, which catches 29 of 30 mutants over all modules and 16 of 20 in control logic (the survivors are listed in the testbench document).

Open: the clock tree, routing, GDS and a whole sign-off run in every mode; coverage; gate-level simulation; the four-state reset check and the chain shift simulation on a final netlist; IR drop; the outline is not frozen. The block places 20% fewer cells than planned at the largest accepted entry count.

## Running the checks

`make ci` runs what continuous integration runs (`.ci/run` calls it): the sign-off command's lock, design, bench and mutants checks, synthesis and the layout flow through scan stitching, an equivalence proof of the placed netlist against the RTL, the early sign-off run on the placed layout, and the floorplan check (`scripts/check_floorplan.tcl`) on that layout and on one with planted faults (`tests/cases/`). It took 15 minutes on 8 threads in its last run.

The stages can also be run one at a time (`make synth`, `floorplan`, `power_grid`, `scan_swap`, `place`, `scan_stitch`). Each saves its database and DEF in `build/flow/` and starts from the one before. `make sim` runs every bench run in the simulator, and `make model` the ordering models.

## Tools

The project needs the installed `signoff` command, which is its sign-off; it is configured in `signoff/tss.toml` with the locked limits in `signoff/tss.limits.toml`. Synthesis, layout, simulation and equivalence run on the tools described, with their versions, in the notes under `tools/`. OpenROAD, KLayout, Verilator, Rumur and the ASAP7 platform of the installed flow do the rest.
