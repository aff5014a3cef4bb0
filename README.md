# Asabra-TSS

Asabra-TSS is the tile-memory spill and prefetch scheduler of a mobile GPU's shader core. When a tile's records overflow the tile buffer, it evicts them to DRAM over a 256-bit AXI4 master in a swizzled layout, and it reads them back ahead of the tile's next pass. It is built in ASAP7 at 800 MHz as one flat block with ten SRAM macros, scan, memory BIST and an IEEE 1149.1 TAP. Its behaviour is set out in the Asabra-TSS specification and, port by port, in the interface document, both under `doc/`.

<img src="runs/routed_small.png" alt="routed layout of tss" width="200">

The picture is the routed and filled layout of run5 (see `runs/`). That layout, built from commit 97eaed9, passed the whole sign-off run in every mode at SS, TT and FF: **SIGNOFF PASS**, with the project's own checks passing on it too. The RTL is frozen at commit 46e4815 (`runs/rtl_freeze.rst`).

## Targets and measured results

Figures come from run5, whose record is `runs/first_routed.rst`, or from the named check on its layout. Timing is sign-off's, on extracted parasitics, at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% derates, 10% on the SRAMs, 40 ps setup and 8 ps hold uncertainty. Paths through the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock in `func`, `capture`, `bist` | 800 MHz at SS | setup slack +171.7 ps, worst of the three modes | run5 |
| scan shift, TAP clock | 100 MHz, 50 MHz | setup slack +325 ps in `shift`; `tck` met | run5 |
| hold at SS and FF | met in every mode | +10.0 ps, worst mode at FF | run5 |
| port registers near the mean clock arrival | within 5% of the period (62.5 ps) | 14 ps at SS | run5 |
| SRAM clocks ahead of their input registers | at least 45 ps at FF | 55 to 122 ps (flow's estimate at the clock tree stage) | `build/flow/6_clock_tree.log` |
| spill throughput | at least 1.0 beat per cycle | 1.000 | run5, bench run workload |
| fill throughput | at least 1.0 beat per cycle | 1.000 | run5, bench run workload |
| command to first AXI read | at most 8 cycles | 7 | run5, bench run latency |
| BIST run | under 20,000 core cycles | 2,806 (upper bound, counted at the TAP) | run5, bench run bist |
| outline | height 1.25 times width | 164.16 x 205.20 um | run5 |
| utilization | 53% on the routed layout | 51.4% (52.9% at 162.00 x 202.50 um, see `runs/rtl_freeze.rst`) | `make check_layout_final` on run5 |
| keep-out, north-east 24 x 24 um | no cells, no M1 to M7 shapes | none found | `make check_layout_final` on run5 |
| layers | signals on M1 to M7, M8 and M9 power | M2 to M7 used, none above | run5 |
| scan chains | 16, lengths within 2% | 16 chains of 597 flops, 75 lockup latches; every bit of every chain shifts through the routed netlist | `make scan_shift` on run5 |
| no control output unknown after reset | four-state simulation | none, on the RTL and the routed netlist | `make reset_x` |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) | `make check_layout_final` on run5 |
| static IR drop at peak load | 2.4% per rail | 0.85% (5.3 mV) | run5 |
| DRC, LVS | clean | 0 violations on 72 of 357 windows; LVS passes (traced metal, SRAMs as black boxes) | run5 |
| coverage | 90% of lines and branches | 99.88% and 99.87% | run5 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | run5 |
| gate-level simulation | every run on both netlists | 12 runs pass on the synthesized and routed netlists, from random starts and all ones | run5 |
| size | about 50,000 placed cells | 40,570 placed cells, 35,055 synthesized, 48 entries (the top of the range) | run5 |

## What is closed and what is open

Closed: the specification, interface and review table; the ordering models (`make model`, outside CI); the RTL with 48 hazard entries; a self-checking testbench of twelve runs, which also passes gate-level simulation of the synthesized and routed netlists; constraints for the four modes; the flow from synthesis through floorplan, power grid, scan, placement, clock tree, routing, routed repair and fill to a GDS; the project's own checks of the layout, the scan chains and the four-state reset.

Open: the block places about 19% fewer cells than planned at the largest accepted entry count, and the outline is not yet frozen at 53%. There is no `signoff/pending`, because nothing that sign-off or the project's own checks judge fails.

## Running the checks

`make ci` runs what continuous integration runs (`.ci/run` calls it): the sign-off command's lock, design, bench, mutants and coverage checks, synthesis and the layout flow through scan stitching, an equivalence proof of the placed netlist against the RTL, the early sign-off run on the placed layout, the layout check (`scripts/check_floorplan.tcl`) on that layout and on layouts with planted faults (`tests/cases/`), the scan shift simulation through every chain of the placed netlist and on a broken chain, and the four-state reset simulation on the RTL and on the RTL with a reset removed.

`make signoff` rebuilds everything to GDS (`make final`), runs the whole sign-off, and then the project's own checks on the final layout: utilization, keep-out, pin sides, SLVT share and chains (`check_layout_final`, with its faults), the scan shift simulation of the routed netlist (`scan_shift`) and the four-state reset simulation of the RTL and the routed netlist (`reset_x`). The stages can also be run one at a time (`make synth`, `floorplan`, `power_grid`, `scan_swap`, `place`, `scan_stitch`, `clock_tree`, `global_route`, `detail_route`, `final`). Each saves its database and DEF in `build/flow/` and starts from the one before. `make sim` runs every bench run in the simulator.

## Tools

The project needs the installed `signoff` command, which is its sign-off; it is configured in `signoff/tss.toml` with the locked limits in `signoff/tss.limits.toml`. Synthesis, layout, simulation and equivalence run on the tools described, with their versions, in the notes under `tools/`. OpenROAD, KLayout, Verilator, Rumur and the ASAP7 platform of the installed flow do the rest.
