# Asabra-TSS

Asabra-TSS is the tile-memory spill and prefetch scheduler of a mobile GPU's shader core. When a tile's records overflow the tile buffer, it evicts them to DRAM over a 256-bit AXI4 master in a swizzled layout, and it reads them back ahead of the tile's next pass. It is built in ASAP7 at 800 MHz as one flat block of about 40,000 placed cells with ten SRAM macros, sixteen scan chains, memory BIST and an IEEE 1149.1 TAP, on a 162.00 x 202.50 um outline. Its behaviour is set out in the Asabra-TSS specification and, port by port, in the interface document, both under `doc/`.

<img src="runs/routed_small.png" alt="routed layout of tss" width="240">

The picture is the routed and filled layout of run10 (`runs/routed_run10.png`, full size). That layout passed the whole sign-off run in every mode at SS, TT and FF (**SIGNOFF PASS**, run10, with `--record`) and the release run (**SIGNOFF PASS**, run11, with `--release`), and the project's own checks passed on it. It is release 1.1, and `signoff/pending` has no row.

## Release 1.1

Release 1.1 is commit 52a0767. Its layout was rebuilt from a clean checkout with `make signoff SIGNOFF_FLAGS=--record`, at commit db236c5, whose design, flow and bench files are those of 52a0767. That gave run10: **SIGNOFF PASS**, 28 checks, and every own check passed, the SRAM clock lead among them. run11 then judged the same layout with `signoff run signoff/tss.toml --release`: **SIGNOFF PASS**, 29 checks with the record compared, in 34 minutes. `make handoff` built every hand-off view from that layout, `make handoff_checks` passed on them (101 checks), and `make handoff_faults` caught each planted fault. The records are `runs/sram_lead.rst`, `runs/closure.rst` and `runs/README.rst`, and `runs/signoff.csv` holds run10's figures. Commits after db236c5 change documents, records and `signoff/pending`, not the design or its flow. The bench changes after it are the reference model's prefetch check (0f10600) and the limits run's prefetch of a partly spilled tile, both made after release 1.1.

Release 1.0 (commit d902d82, layout run8) missed the project's SRAM clock lead check by less than 0.05 ps at one macro. The clock-tree stage had chosen each SRAM's clock tap by the mean lead over its input registers, while the check takes the earliest register on the routed layout. The stage now aims 60 ps at the earliest register and measures every lead again once all macros hang on the tree (`runs/sram_lead.rst`). On run10 every SRAM leads by 59.3 to 85.3 ps.

The RTL was frozen at commit 46e4815 (`runs/rtl_freeze.rst`). It changed after that for four findings of the review of the later changes, DR-29 to DR-32 in the design review table (`doc/design_review.rst`), each first shown by a failing bench or reset case. DR-28 changed the interface and the bench's tile buffer only.

## Targets and measured results

Figures are run10's (a clean checkout of commit db236c5) unless another source is named. Timing is sign-off's, on extracted parasitics, at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% derates, 10% on the SRAMs, 40 ps setup and 8 ps hold uncertainty. Paths through the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock in `func`, `capture`, `bist` | 800 MHz at SS, with 5% of the period (62 ps) to spare | setup slack +138.1 ps, worst of the three modes | run10 |
| scan shift, TAP clock | 100 MHz, 50 MHz | setup slack +249.3 ps in `shift`; `tck` met | run10 |
| hold at SS and FF | met in every mode, at least +10 ps at FF | +13.5 ps in every mode at FF | run10 |
| port registers near the mean clock arrival | within 5% of the period (62.5 ps) | 16 ps | run10 |
| SRAM clocks ahead of their input registers | at least 45 ps at FF | 59.3 to 85.3 ps, at FF with sign-off's parasitics | `make check_sram_lead` on run10 |
| spill throughput | at least 1.0 beat per cycle | 1.000 | run10, bench run workload |
| fill throughput | at least 1.0 beat per cycle | 1.000 | run10, bench run workload |
| command to first AXI read | at most 8 cycles | 7 | run10, bench run latency |
| BIST run | under 20,000 core cycles | 2,806 (upper bound, counted at the TAP) | run10, bench run bist |
| outline | 162.00 x 202.50 um, frozen; die area at most 32,805 um2 | 162.00 x 202.50 um, 32,805 um2 | run10 |
| utilization | within one point of 53% on the routed layout | 52.9% | `make check_layout_final` on run10 |
| keep-out, north-east 24 x 24 um | no cells, no M1 to M7 shapes | none found | `make check_layout_final` on run10 |
| layers | signals on M1 to M7, M8 and M9 power | M2 to M7 used, none above | run10 |
| scan chains | 16, lengths within 2% | 16 chains of 597 to 598 flops, every bit of every chain shifted through the routed netlist | `make scan_shift` on run10 |
| no control output unknown after reset | four-state simulation | none, on the RTL and the routed netlist | `make reset_x` on run10 |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) | `make check_layout_final` on run10 |
| static IR drop at peak load | 2.4% per rail | 0.80% (5.1 mV) | run10 |
| DRC, LVS | clean | 0 violations on 72 of 357 windows, 0 router violations; LVS passes (traced metal, SRAMs as black boxes) | run10 |
| coverage | 90% of lines and branches | 99.88% and 99.87% | run10 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; the survivors are covered by a bench check and proofs (`make formal`) | run10 |
| gate-level simulation | every run on both netlists | 12 runs pass on the synthesized and routed netlists, from three random starts and all ones | run10 |
| size | the full-function design at 48 entries, at most 81,000 placed cells | 40,649 placed cells, 35,071 synthesized, 9,620 registers, 48 entries | run10 |

The planned size was first estimated at 50,000 placed cells. The design at the top of the accepted entry range places about 40,500, which the specification now states as the planned size (Cells, outline and utilization), with a ceiling of twice that.

## What is closed and what is open

Closed: the specification, interface and review table with DR-01 to DR-32; the ordering models (`make model`, outside CI); the RTL with 48 hazard entries; a self-checking testbench of twelve runs, which also passes gate-level simulation of the synthesized and routed netlists; proofs that the mutants no bench run catches change no output; constraints for the four modes; the flow from synthesis to a GDS on the frozen outline; the project's own checks; the hand-off views with their checks; the scan and BIST description and the integration notes.

Open, or weak:

* The flow's routed timing is meant to come within about 5 ps of sign-off's. Most of run8's 25 ps gap came from gates whose inputs share a net, which the router's timer takes as switching together and sign-off's does not. The final reports now time them one by one, and on run10 the flow read setup +135.8 ps and hold +13.9 ps against sign-off's +138.1 and +13.5 ps. Hold is 0.4 ps on the optimistic side, and about 4.5 ps of extraction difference remains on average (`runs/correlation.rst`).
* run10 has 1,840 hold cells, against 1,334 in run8. Seven SRAMs now hang on the clock port's net with delay stages. A count over the netlists puts the new chains of hold cells after registers (52 to 331) and after gates near SRAM outputs (0 to 119), but the paths were not timed one by one and the cause is not settled (`runs/sram_lead.rst`). About half of the hold cells sit behind input ports, as the constraints' zero minimum input delay at the mean port-register arrival implies.
* Sign-off's mutant check still lists four survivors (14, 90, 91 and 104), since it counts bench runs only. The proofs of `make formal` show that they change no output.
* The reference model checks at every quiet point that a queued PREFETCH of a spilled, untracked tile was read in. The check came after release 1.1, whose runs used the bench without it. A skipped prefetch is seen only if its tile is still spilled and untracked at the next quiet point. The limits run now prefetches a partly spilled tile (records 0 to 4) and leaves it alone, so a scheduler that skips every head whose spill bits are not all set fails there. A fault that skips only other patterns of spilled records, or that asks room for the whole tile, still passes, since room is granted freely in that case (`doc/testbench.rst`).
* `tdo` is undefined from `trst_n` until the first falling `tck` edge, because the kit has no falling-edge flop with an asynchronous reset.

`signoff/pending` has no row. Nothing that sign-off judges fails, and every project check passes on run10.

## Hand-off views and documents

`make handoff` builds the views that chip integration and the test team take, from the final layout in `build/flow/` and its sign-off run in `build/signoff/tss/`, into `build/handoff/`: the merged GDS, a LEF abstract, Liberty timing models of `func` and `shift` at SS, TT and FF, the netlist with and without physical-only cells, sign-off's SPEF of each corner, the constraints of the four modes as written and as sign-off resolved them, and the scan chain file. `make handoff_checks` checks each view against the layout or sign-off, and `make handoff_faults` shows each check failing on a planted fault. `scripts/handoff/README.rst` describes the views and their conditions of use.

The SoC test team's description of the chains, the TAP and the BIST sequence is `doc/test.rst`. The integration notes (placement, pins, clocks, resets, port budgets, supply and IR drop) are `doc/integration.rst`.

## Running the checks

`make ci` runs what continuous integration runs (`.ci/run` calls it). On a clean checkout of e71068f, with nothing else running, it took 17.8 minutes, most of it the mutant check (1,063 s). The quick sign-off groups (lock, design, bench, mutants, coverage) run beside a chain of the rest: synthesis and the layout flow through scan stitching, an equivalence proof of the placed netlist against the RTL, the early sign-off run on the placed layout, the layout check on that layout and on layouts with planted faults (`tests/cases/`), the scan shift simulation through every chain of the placed netlist and on a broken chain, the four-state reset simulation on the RTL and on the RTL with a reset removed, and the mutant proofs (`make formal`).

`make signoff` rebuilds everything to GDS (`make final`), runs the whole sign-off (`SIGNOFF_FLAGS` passes `--record` or `--release`), and then the project's own checks on the final layout: utilization, keep-out, pin sides, layers, SLVT share and chains (`check_layout_final`, with its faults), the SRAM clock lead (`check_sram_lead`, with its faults and inputs it cannot run on), the scan shift simulation of the routed netlist (`scan_shift`) and the four-state reset simulation of the RTL and the routed netlist (`reset_x`). The stages can also be run one at a time (`make synth`, `floorplan`, `power_grid`, `scan_swap`, `place`, `scan_stitch`, `clock_tree`, `global_route`, `detail_route`, `final`). Each saves its database and DEF in `build/flow/` and starts from the one before. `make sim` runs every bench run in the simulator.

## Tools

The project needs the installed `signoff` command, which is its sign-off; it is configured in `signoff/tss.toml` with the locked limits in `signoff/tss.limits.toml`. Only its SIGNOFF PASS is a sign-off. Synthesis, layout, simulation and equivalence run on the tools described, with their versions, in the notes under `tools/`. OpenROAD, KLayout, Verilator, SymbiYosys, Rumur and the ASAP7 platform of the installed flow do the rest.
