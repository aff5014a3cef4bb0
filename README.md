# Asabra-TSS

Asabra-TSS is the tile-memory spill and prefetch scheduler of a mobile GPU's shader core. When a tile's records overflow the tile buffer, it evicts them to DRAM over a 256-bit AXI4 master in a swizzled layout, and it reads them back ahead of the tile's next pass. It is built in ASAP7 as one flat block of about 42,000 placed cells with ten SRAM macros, sixteen scan chains, memory BIST and an IEEE 1149.1 TAP, on a 162.00 x 202.50 um outline. Release 1.4 is revision B, one layout for the GPU's 800 MHz and 900 MHz bins, with spare cells for metal-only changes. Its behaviour is set out in the Asabra-TSS specification and, port by port, in the interface document, both under `doc/`.

<img src="runs/routed_revb_small.png" alt="routed layout of revision B" width="240">

The picture is revision B's routed and filled layout (`runs/routed_revb.png`, full size), with the spare cells in magenta and the revision cells in green. The same layout passed the whole sign-off against the 900 MHz limits (**SIGNOFF PASS**, run18) and against the 800 MHz limits (**SIGNOFF PASS**, run19), each with `--record`, and both release runs (run20 and run21, `--release`) on a clean clone of 7f02bc1 through one `make signoff`. The project's own checks passed on it. No configuration has a pending row.

## Release 1.4: revision B

Release 1.4 is commit 7f02bc1, the commit that the release runs judged; the commits after it change documents and records, add one planted fault to the hand-off checks and make `make rehearsal` build revision B first. Releases 1.2 and 1.3 are two layouts of one function, and neither holds a spare cell, so a fix after tape-out needed new base layers, as ECO 1 did. Revision B is one base layout for both bins: the 900 MHz grade's RTL and settings, closed at 1,111 ps, with spare cells and a metal-programmable IDCODE version field. It drops into release 1.2's socket (same ports, pin boxes, layers and order, and outline), and its function is release 1.3's, except that its IDCODE reads 32'h1A5B_0001. The specification's section Revision B gives the spare plan with its sizes, the revision cells and the binning, and `runs/revb.rst` is its record.

* `make revb` builds it in `build/revb/` from one settings file, `grade/revb.mk`, which takes the grade's settings, adds the define `TSS_REVB` and runs the spare stage (`flow/spares.tcl`) between global placement and scan stitching. Without those settings, `make final`, `make eco` and `make grade` rebuild releases 1.1, 1.2 and 1.3 byte for byte (md5 6904c46c..., b799c188... and 0d1769f9..., on a clean clone of 2e24f56).
* The spare stage places 80 clusters of twelve RVT cells (two INVx1, two NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x2, BUFx2, a tie of each kind and an SDFHx1), denser over the control logic, with two `tck` flops with asynchronous set and reset and an inverter at the TAP: 965 cells, 107.0 um2, 0.35% of the core, and every control cell within 13.9 um of a spare of each kind. Spare gates and ties are `dont_touch`; the 80 spare flops are free, clocked by `clk` and on the chains. The stage stops above 118 um2.
* The IDCODE's version field comes from four pairs of tie cells at the TAP (`rtl/tss_revision.sv`), kept by synthesis and layout, and `make check_revision` shows it fed by them on the routed netlist and fails on a netlist with the field folded. The bench expects the IDCODE that the design description sets (`TSS_IDCODE`, 32'h0A5B_0001 by default), and `make revb_bench_fault` shows revision B failing the bench with the old value.
* Hold repair mends only the ends under the 15 ps margin (`HOLD_MISSED_ONLY`): the grade's 359 hold cells on "enable loops" were scan links between bits of one register, padded by the routed repair. Revision B has 1,041 hold cells against the grade's 2,027.
* `signoff/tss_900_b.toml` includes the locked `signoff/tss_900.limits.toml` and `signoff/tss_b.toml` the locked `signoff/tss.limits.toml`. Both judge the same layout files, each with its bin's core period in its modes' `vars`, its macro powers from its limits, its own design description and the grade's frozen table from release 1.2's final DEF.
* run18 (`tss_900_b`, `--record` at 8bab0f5) gave **SIGNOFF PASS**, 29 checks, with setup +117.0 ps at SS and hold +14.3 ps at FF. run19 (`tss_b`, `--record` at 8d48e34) gave **SIGNOFF PASS**, 29 checks, with setup +256.0 ps at SS and hold +14.3 ps at FF. One `make signoff SIGNOFF_FLAGS=--release THREADS=8` on a clean clone of 7f02bc1 rebuilt the layout byte for byte and gave **SIGNOFF PASS** in both bins: run20 (`tss_900_b`, 30 checks, record 19 of 19) and run21 (`tss_b`, 30 checks, record 19 of 19), followed by the project's own checks, in 141.5 minutes.
* The metal-only rehearsal (`make rehearsal`, `make signoff_rehearsal`) moved the capture pins of version bits 28 and 29 to the opposite tie cells and routed the two nets alone. Judged by `signoff/tss_b_rehearsal.toml` (version 2, never released), frozen with placement, clock tree and base layers kept, routing, LVS, equivalence, the RTL comparison, slack, bench and placement passed with 11 of 11 goals, among them 0 cells added, removed, resized or moved. A spare moved by one site fails the frozen placement (`make rehearsal_fault`).
* `make revb_handoff` builds the hand-off views of both bins from the one layout, each from its bin's sign-off run with its core period written into the constraint set: `build/revb/handoff_900` from run18 and `build/revb/handoff_800` from run19. All 102 items of each passed and each of the nine planted faults was caught, with every timing model within 0.5 ps of sign-off at its inputs, once two checks were mended for revision B (`runs/revb_handoff.rst`). The ninth fault makes `cmd_data[43]`, whose worst path sign-off's table does not hold, 15 ps optimistic.

## Release 1.3: the 900 MHz grade

Release 1.3 adds the 900 MHz grade (`tss_900`) beside the 800 MHz part, at commit c0b89b2; the commits after it change only documents, records and the order of the CI targets. The grade is release 1.2's block closed at a 1,111 ps core clock for the GPU's higher bin, and it drops into the 800 MHz part's socket: its ports, the box, layer and order of every pin, and its outline are release 1.2's, and the same bench and figures judge it. The 800 MHz part is unchanged, and `make final` and `make eco` still rebuild release 1.1's and release 1.2's final DEFs byte for byte (checked on clean clones at 482623d, 0c4d7a6 and 0b01f56). The specification's section 900 MHz grade gives its period budget and each path family's fix, and `runs/tss_900_trial.rst` and `runs/tss_900.rst` are its records.

<img src="runs/routed_tss_900_small.png" alt="routed layout of the 900 MHz grade" width="240">

* The grade's RTL is release 1.2's (the copies that `make eco_src` writes), with every change under the define `TSS_900`. Without the define, each RTL file preprocesses to release 1.2's text. The design description `grade/tss_900.json` sets the define for sign-off's bench, mutants and RTL comparison, and `grade/tss_900.mk` passes it to synthesis, the equivalence reference, the simulator, the reset simulation and the proofs.
* The core period is one variable, `CORE_PERIOD_PS` (`constraints/tss_period.tcl`, 1,250 ps by default), from which the `rst_n` and crossing bounds follow. The grade sets 1,111 ps through each mode's `vars` in `signoff/tss_900.toml` and through its settings for every layout stage.
* Release 1.2's layout timed at 1,111 ps missed by 0.9 ps, with 229 endpoints in twenty families under the grade's 55.6 ps margin. Each family was fixed at its cause by a restructure that keeps every cycle count: the victim pick's four-way compares run side by side, the row product is carry-save, the late AXI readies, `tb_fill_ready` and `cmd_valid` join at the last gate of their cones, the credit and occupancy counts are formed ahead and selected late, and the AXI valids take the reset from a select cell of their own. Each restructure is proved equal to release 1.2's module (`make grade_proofs`, `make grade_row_product`). No stage was added, and the restructures cost about 60 um2.
* `make grade` builds the grade in `build/tss_900/` by the same stage scripts, with repair aimed at 80 ps of setup and 15 ps of hold slack, and with every pin taken from release 1.2's final DEF.
* `signoff/tss_900.toml` includes the locked `signoff/tss_900.limits.toml`, names the grade's design description, and has a frozen table from release 1.2's final DEF that keeps the ports, pins, pin order and outline.
* run16 (`signoff run signoff/tss_900.toml --record` at 9253f17) gave **SIGNOFF PASS**, 29 checks, with setup +130.9 ps at SS and hold +15.3 ps at FF in every mode. run17 judged the same layout at c0b89b2 with `--release`: **SIGNOFF PASS**, 30 checks, with the record compared (19 of 19 figures). The project's own checks passed on the grade's layout (`make grade_checks`), and `make grade_handoff` built and checked its hand-off views: every check passed but the input-setup item of the three `func` timing models, and each of the seven planted faults was caught. That item had compared 12 `cmd_data` inputs with paths that were not their worst, because sign-off's table keeps one path an endpoint. With the check mended, all six models pass within 12.2 ps of pessimism in setup, against the 22 ps allowed (`runs/tss_900.rst`).
* At release 1.3, `make signoff` signed off release 1.1, ECO 1 and then the grade, which `make signoff_1_3` now does, and it fails unless each configuration's report gives the verdict PASS, since an open item exits 0 (`make signoff_passed_fault` shows an OPEN report failing, in CI). It was not run end to end for release 1.3.

## Release 1.2: ECO 1 on release 1.1

Release 1.2 is commit ad876e3. It changes one register of release 1.1 as a functional ECO on its routed layout: the TAP's falling-edge `tdo` register is now cleared by `trst_n`, so `tdo` is 0 from the assertion of `trst_n`, as the interface requires, where release 1.1 held its last value until the next falling edge of `tck`. The record is `runs/eco1.rst`, and the specification's section ECOs explains how an ECO is made and judged here.

* The RTL and bench changes are patches in `eco/eco1/`, applied by `make` to a copy, so `rtl/` and `tb/` are release 1.1's and `make final` still rebuilds its layout with its figures.
* `make eco` resynthesizes the patched RTL, matches the changed register's fan-in cone against release 1.1's final DEF, and adds three cells (the `DFFASRHQNx1` flop, its clock inverter and a tie cell), removes one (the old `DFFLQNx1`), and routes only the six changed nets, with every other net held. Setup and hold at SS and FF are timed before fill.
* `signoff/tss_eco1.toml` has the same locked limits, its own design description of the patched copies (`eco/eco1/design.json`), a frozen table from release 1.1's final DEF (ports, pins, pin order, outline, placement, clock tree and the layers V7 to M9) with the three changed cells excepted, and the ECO's goals: 3 cells added, 1 removed, none resized or moved, 6 nets rerouted.
* run12 (`make signoff_eco SIGNOFF_FLAGS=--record` on a clean checkout of 95ae187, after `make final` rebuilt run10's final DEF byte for byte) gave **SIGNOFF PASS**, 29 checks, among them equivalence with the resynthesized RTL, the comparison with the patched RTL and the frozen check. run13 judged the same layout at ad876e3 with `signoff run signoff/tss_eco1.toml --release`: **SIGNOFF PASS**, 30 checks with the record compared (19 of 19 figures), in 32 minutes.
* The reset simulation now requires `tdo` to be 0 from the assertion of `trst_n`, and the DR-32 case of the bist run samples `tdo` after `trst_n` with `tck` stopped. Both fail on release 1.1's routed netlist and pass on the ECO's. The traced order of every scan chain in the ECO's routed netlist equals release 1.1's.
* `make eco_handoff` built the hand-off views from the ECO's layout and run12 at ad876e3. Their 101 checks passed, and each of the seven planted faults was caught. The widest input-hold gap of the Liberty models is 13.7 ps (`cmd_valid` at SS), against the 25 ps allowed.

## Release 1.1

Release 1.1 is commit 52a0767, layout run10 (a clean checkout of db236c5 with `make signoff SIGNOFF_FLAGS=--record`: **SIGNOFF PASS**, 28 checks) and release run run11 (**SIGNOFF PASS**, 29 checks). Its records are `runs/sram_lead.rst`, `runs/closure.rst` and `runs/README.rst`. `runs/signoff.csv` holds run10's figures under `tss` and run12's under `tss_eco1`. After release 1.1 the main bench gained the reference model's prefetch check (0f10600) and, in the limits run, a prefetch of a partly spilled tile. Both pass on release 1.1's RTL, and release 1.1's configuration runs them too.

Release 1.0 (commit d902d82, layout run8) missed the project's SRAM clock lead check by less than 0.05 ps at one macro, which the clock-tree stage of release 1.1 mended (`runs/sram_lead.rst`).

The RTL was frozen at commit 46e4815 (`runs/rtl_freeze.rst`). It changed after that for four findings of the review of the later changes, DR-29 to DR-32 in the design review table (`doc/design_review.rst`), each first shown by a failing bench or reset case. DR-28 changed the interface and the bench's tile buffer only. DR-33 to DR-37 come from the review of the ECO 1 plan.

## Targets and measured results

### Revision B (release 1.4)

Figures are run18's for the 900 MHz bin and run19's for the 800 MHz bin, on revision B's layout in `build/revb/flow/` (revb-b, `runs/revb.rst`), unless another source is named. Every other target of the 800 MHz part below holds for both bins.

| target | specification | 900 MHz bin (`tss_900_b`) | 800 MHz bin (`tss_b`) | source |
|---|---|---|---|---|
| core clock in `func`, `capture`, `bist` | 1.111 ns with 55.6 ps to spare; 1.25 ns with 62.5 ps aimed at | setup +117.0 ps at SS | +256.0 ps at SS | run18, run19 |
| hold at FF | met in every mode, +10 ps aimed at | +14.3 ps | +14.3 ps | run18, run19 |
| drop-in replacement | release 1.2's ports, pins, pin order and outline | unchanged (frozen check) | unchanged | run18, run19 |
| port registers near the mean clock arrival | within 5% of the period | 9.0 ps | 9.0 ps of 62.5 | run18, run19 |
| static IR drop at peak load, each bin's SRAM powers | 2.4% per rail | 1.16% (7.3 mV) | 1.04% (6.5 mV, VDD) | run18, run19 |
| power on the workload | recorded | 29.6 mW at 900 MHz | 26.5 mW at 800 MHz | run18, run19 |
| throughput, first read, BIST | one beat per cycle each way; at most 8 cycles; under 20,000 cycles | 1.000 and 1.000; 7; 2,830 | 1.000 and 1.000; 7; 2,806 | run18, run19 |
| utilization, spares included | within one point of 53%, at most 54% | 53.6%, of which spares 107.0 um2 (0.35%) | same layout | `make revb_checks` |
| SLVT share | at most 25% | 0% (RVT 88.5%, LVT 11.5%) | same layout | `make revb_checks` |
| scan chains, spare flops included | 16 within 2%, with lockups | 16 of 602 to 603 flops, every bit shifted through the routed netlist | same layout | `make revb_checks` |
| SRAM clocks ahead of their input registers | at least 45 ps at FF | 62.0 to 86.1 ps | same layout | `make revb_checks` |
| four-state reset, `tdo` after `trst_n` | no control output unknown; `tdo` 0 | none; 0 in all 405 samples | same layout | `make revb_checks` |
| spares within reach of the control logic | about 15 um | 12.7 to 13.9 um to the nearest of each kind | same layout | `make check_spares` |
| IDCODE | 32'h1A5B_0001, version field from the revision cells | read by the bench; field fed by the revision cells in the routed netlist | the same | run18, `make check_revision` |
| coverage, mutants, gate-level simulation | as for the 800 MHz part | 99.83% and 99.48%; 27 of 30 and 17 of 20; 24 of 24 | 99.83%, 99.61%; 27 of 30, 17 of 20 | run18, run19 |
| DRC, LVS | clean | 0 on 72 of 357 windows; LVS passes | 0 on 72 of 357 windows | run18, run19 |

### 900 MHz grade

Figures are run16's, the grade's layout in `build/tss_900/flow/` (grade-e, `runs/tss_900.rst`), unless another source is named. Every target of the 800 MHz part below holds for the grade as well, except the core period and the scaled SRAM powers of peak load.

| target | specification | measured | source |
|---|---|---|---|
| core clock in `func`, `capture`, `bist` | 900 MHz (1.111 ns) at SS, with 5% of the period (55.6 ps) to spare | setup slack +130.9 ps, worst of the three modes | run16 |
| scan shift, TAP clock | 100 MHz, 50 MHz | setup slack +240.0 ps in `shift`; `tck` met | run16 |
| hold at FF | met in every mode, +10 ps aimed at | +15.3 ps in every mode | run16 |
| drop-in replacement | release 1.2's ports, pins, pin order and outline | unchanged (frozen check) | run16 |
| port registers near the mean clock arrival | within 5% of the period (55.6 ps) | 13.5 ps | run16 |
| SRAM clocks ahead of their input registers | at least 45 ps at FF | 61.9 to 86.3 ps | `make grade_checks` |
| spill and fill throughput | at least 1.0 beat per cycle each | 1.000 and 1.000 | run16, bench run workload |
| command to first AXI read | at most 8 cycles | 7 | run16, bench run latency |
| BIST run | under 20,000 core cycles | 2,830 | run16, bench run bist |
| utilization | within one point of 53% | 53.4% | `make grade_checks` |
| keep-out, layers | no cells or M1 to M7 shapes in the north-east keep-out; signals on M1 to M7 | none found; no signal above M7 | `make grade_checks` |
| scan chains | 16, within 2%, with lockups | 16 of 597 to 598 flops, every bit shifted through the routed netlist | `make grade_checks` |
| four-state reset, `tdo` after `trst_n` | no control output unknown; `tdo` 0 | none; 0 in all 405 samples | `make grade_checks` |
| SLVT share | at most 25% | 0% (RVT 92.1%, LVT 7.9%) | `make grade_checks` |
| static IR drop at peak load, SRAMs at 900/800 of their figures | 2.4% per rail | 0.97% (6.1 mV) | run16 |
| power | recorded | 29.6 mW at 900 MHz on the workload | run16 |
| DRC, LVS | clean | 0 on 72 of 357 windows; LVS passes | run16 |
| coverage, mutants, gate-level simulation | as for the 800 MHz part | 99.83% and 99.48%; 27 of 30 and 17 of 20; 24 of 24 | run16 |
| area | within the band, about 340 um2 over release 1.2 | 16,426 um2, 147 um2 over release 1.2 | flow, `runs/tss_900.rst` |

### 800 MHz part (release 1.2)

Figures are run12's, release 1.2 (ECO 1 on a clean rebuild of run10's layout, checkout of 95ae187), unless another source is named. The project's own checks ran on that layout with `make eco_checks`, and run10's figures for release 1.1 are in `runs/eco1.rst` beside them. Timing is sign-off's, on extracted parasitics, at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% derates, 10% on the SRAMs, 40 ps setup and 8 ps hold uncertainty. Paths through the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock in `func`, `capture`, `bist` | 800 MHz at SS, with 5% of the period (62 ps) to spare | setup slack +138.1 ps, worst of the three modes | run12 |
| scan shift, TAP clock | 100 MHz, 50 MHz | setup slack +249.4 ps in `shift`; `tck` met | run12 |
| hold at SS and FF | met in every mode, at least +10 ps at FF | +13.5 ps in every mode at FF | run12 |
| port registers near the mean clock arrival | within 5% of the period (62.5 ps) | 16 ps | run12 |
| SRAM clocks ahead of their input registers | at least 45 ps at FF | 59.3 to 85.3 ps, at FF with sign-off's parasitics | `make eco_checks` on run12 |
| spill throughput | at least 1.0 beat per cycle | 1.000 | run12, bench run workload |
| fill throughput | at least 1.0 beat per cycle | 1.000 | run12, bench run workload |
| command to first AXI read | at most 8 cycles | 7 | run12, bench run latency |
| BIST run | under 20,000 core cycles | 2,806 (upper bound, counted at the TAP) | run12, bench run bist |
| outline | 162.00 x 202.50 um, frozen; die area at most 32,805 um2 | 162.00 x 202.50 um, 32,805 um2 | run12 |
| utilization | within one point of 53% on the routed layout | 52.9% | `make eco_checks` on run12 |
| keep-out, north-east 24 x 24 um | no cells, no M1 to M7 shapes | none found | `make eco_checks` on run12 |
| layers | signals on M1 to M7, M8 and M9 power | M2 to M7 used, none above | run12 |
| scan chains | 16, lengths within 2% | 16 chains of 597 to 598 flops, every bit of every chain shifted through the routed netlist, in release 1.1's order | `make eco_checks` on run12 |
| no control output unknown after reset | four-state simulation | none, on the patched RTL and the routed netlist, and `tdo` 0 from the assertion of `trst_n` | `make eco_checks` on run12 |
| SLVT share | at most 25% of cells | 0% (RVT and LVT only) | `make eco_checks` on run12 |
| static IR drop at peak load | 2.4% per rail | 0.80% (5.1 mV) | run12 |
| DRC, LVS | clean | 0 violations on 72 of 357 windows, 0 router violations; LVS passes (traced metal, SRAMs as black boxes) | run12 |
| coverage | 90% of lines and branches | 99.88% and 99.87% | run12 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; the survivors are covered by a bench check and proofs (`make formal`) | run12 |
| gate-level simulation | every run on both netlists | 12 runs of the patched bench pass on the resynthesized and routed netlists, from three random starts and all ones | run12 |
| size | the full-function design at 48 entries, at most 81,000 placed cells | 40,651 placed cells, 35,059 in the resynthesized netlist, 9,620 registers, 48 entries | run12 |
| ECO 1 edits | goals of its configuration: at most 3 cells added, 1 removed, 0 resized or moved, 6 nets rerouted | 3, 1, 0, 0 and 6 | run12 |

The planned size was first estimated at 50,000 placed cells. The design at the top of the accepted entry range places about 40,500, which the specification now states as the planned size (Cells, outline and utilization), with a ceiling of twice that.

## What is closed and what is open

Closed: the specification, interface and review table with DR-01 to DR-47; the ordering models (`make model`, outside CI); the RTL with 48 hazard entries; a self-checking testbench of twelve runs, which also passes gate-level simulation of the synthesized and routed netlists; proofs that the mutants no bench run catches change no output; constraints for the four modes; the flow from synthesis to a GDS on the frozen outline; ECO 1 as a scripted stage on release 1.1's routed layout, with its own sign-off configuration; the 900 MHz grade, its restructures with their proofs, its layout and its sign-off and release runs; revision B with its spare stage, revision cells, both bins' sign-off runs and the metal-only rehearsal; the project's own checks; the hand-off views with their checks; the scan and BIST description and the integration notes.

Open, or weak:

* The flow's routed timing is meant to come within about 5 ps of sign-off's. Most of run8's 25 ps gap came from gates whose inputs share a net, which the router's timer takes as switching together and sign-off's does not. The final reports now time them one by one, and on run10 the flow read setup +135.8 ps and hold +13.9 ps against sign-off's +138.1 and +13.5 ps. Hold is 0.4 ps on the optimistic side, and about 4.5 ps of extraction difference remains on average (`runs/correlation.rst`).
* run10 has 1,840 hold cells, against 1,334 in run8. Seven SRAMs now hang on the clock port's net with delay stages. A count over the netlists puts the new chains of hold cells after registers (52 to 331) and after gates near SRAM outputs (0 to 119), but the paths were not timed one by one and the cause is not settled (`runs/sram_lead.rst`). About half of the hold cells sit behind input ports, as the constraints' zero minimum input delay at the mean port-register arrival implies.
* Sign-off's mutant check still lists four survivors (14, 90, 91 and 104), since it counts bench runs only. The proofs of `make formal` show that they change no output.
* The reference model checks at every quiet point that a queued PREFETCH of a spilled, untracked tile was read in. The check came after release 1.1, whose runs used the bench without it. A skipped prefetch is seen only if its tile is still spilled and untracked at the next quiet point. The limits run now prefetches a partly spilled tile (records 0 to 4) and leaves it alone, so a scheduler that skips every head whose spill bits are not all set fails there. A fault that skips only other patterns of spilled records, or that asks room for the whole tile, still passes, since room is granted freely in that case (`doc/testbench.rst`).
* `make signoff` ran end to end once, for release 1.4 (run20, run21), and was seen refusing an OPEN verdict only on a written report (`make signoff_passed_fault`) and a real FAIL (run15), not on a real OPEN run, since every configuration keeps an empty pending list.
* The releases before 1.4 were not signed off again from main. Their final DEFs rebuild byte for byte, but their sign-off runs (run10 to run17) judged older text of the constraints and the bench, so release 1.2's hand-off check against run12 fails on the constraint files' checksums from main. How to sign each off again is below.
* On a clean clone, `make grade` stopped at release 1.1's floorplan (ODB-0172) until 2e24f56, because the ECO steps passed their build folder on to their prerequisites. At c0b89b2 (release 1.3) the grade must therefore be built after `make final eco`.
* The spare cells have not been used by a real change. The rehearsal moved two pins between existing nets, and a metal-only edit step that maps a changed cone onto spare gates comes with the first real change. The spares' distances are measured on placement, not as routed wire.
* Revision B has 4,802 LVT cells (11.5%) against the grade's 3,319 (7.9%), with half the hold cells. The cause of the rise was not traced.
* The rehearsal was judged by the groups that a metal change can affect and those that measure the goals' figures. Coverage, mutants, gate-level simulation, DRC and IR drop were not run on it.
* Sign-off's mutant check lists two more survivors on the grade, 22 and 24, in the restructured victim pick. The locked bench does not see either change of the victim order. The grade's register-by-register proof against release 1.2's pick fails on each (`make grade_mutants`), which covers them, but no bench run does.
* Release 1.2's netlist does not pass the grade's equivalence proof (`make grade_equiv_fault`), but the checker ends INCONCLUSIVE after its budget of 1,370 s rather than with a difference, because the carry-save row product leaves it no pairing of registers. The row product itself is proved equal to release 1.2's at its ports (`make grade_row_product`).
* The hand-off's Liberty check now takes an input's worst path from the flat block where sign-off's table holds another start at that endpoint. Only the Liberty check and its planted fault were run again on the grade's views after that change. The planted fault on such an input (`handoff_fault_liberty_hidden`) was run on revision B's views only; it stops with an error on views where no input's path lies over 15 ps below the table's.
* The hand-off's timing model sessions now time inputs that share a net one at a time, as sign-off does. The grade's and release 1.2's views were not built again with it. The grade's models read up to 12.2 ps of setup pessimism once the check compared the right paths, and whether inputs that share a net explain that remainder was not checked.
* The grade has 2,027 hold cells against release 1.1's 1,840. They are grouped by the paths that they lengthen (`make hold_cells`, `runs/tss_900.rst`): 1,104 sit behind input ports, most of them behind `m_axi_rdata` and `tb_spill_data`. Revision B's repair of the missed ends alone was tried on the grade's placement but not applied to the grade, which stays as released.
* The ECO's net list is written without DEF escapes, so a later ECO whose changed nets have brackets in their names stops at the routing step with a missing net until the names are escaped. The routing step's wiring check passes nets that are held as special wiring, so held nets without wiring are covered only by the step's own count of shapes and by a fresh session's check of the spliced DEF.
* The unpatched reset simulation starts `tck` low, which the simulator takes as a falling edge at time 0, so its check of `tdo` after the first falling edge cannot see a `tdo` register without reset in the RTL. ECO 1's reset bench holds `tck` high from power-up for that reason.

No configuration has a pending row. Nothing that sign-off judges fails, and every project check passes on revision B's layout, as on run12 for release 1.2, run10 for release 1.1 and run16 for the grade.

## Signing off the earlier releases again

Each earlier release keeps a target of its own on main, which rebuilds its layout byte for byte and runs its whole sign-off and its own checks. `SIGNOFF_FLAGS=--release` compares each run with that release's rows of `runs/signoff.csv`.

| release | commit | target | configuration | hand-off views |
|---|---|---|---|---|
| 1.1 | 52a0767 | `make signoff_base` | `signoff/tss.toml` | `make handoff` |
| 1.2 | ad876e3 | `make signoff_eco` (after `make final`) | `signoff/tss_eco1.toml` | `make eco_handoff`, renewed from the new run |
| 1.3 | c0b89b2 | `make signoff_grade`, then `make grade_checks` | `signoff/tss_900.toml` | `make grade_handoff` |

`make signoff_1_3` runs the three in turn, as `make signoff` did up to release 1.3. Their benches are the main bench, which now takes the expected IDCODE from the `TSS_IDCODE` define with their value, 32'h0A5B_0001, as the default, and the lock now holds the limits alone, so the bench and ECO 1's patches are no longer locked. A release can also be rebuilt at its own commit, with `make final eco` ahead of `make grade` for release 1.3.

## Hand-off views and documents

`make handoff` builds the views that chip integration and the test team take, from the final layout in `build/flow/` and its sign-off run in `build/signoff/tss/`, into `build/handoff/`: the merged GDS, a LEF abstract, Liberty timing models of `func` and `shift` at SS, TT and FF, the netlist with and without physical-only cells, sign-off's SPEF of each corner, the constraints of the four modes as written and as sign-off resolved them, and the scan chain file. `make handoff_checks` checks each view against the layout or sign-off, and `make handoff_faults` shows each check failing on a planted fault. `scripts/handoff/README.rst` describes the views and their conditions of use. For release 1.2, `make eco_handoff` does all three on the ECO's layout in `build/eco1/flow/` and its sign-off run in `build/signoff/tss_eco1/`, into `build/eco1/handoff/`. Those views, built at ad876e3, are release 1.2's hand-off. For the grade, `make grade_handoff` does all three on its layout in `build/tss_900/flow/` and run16's sign-off in `build/signoff/tss_900/`, into `build/tss_900/handoff/`, with the grade's period written into the constraint set's `tss_period.tcl`. Those views are the grade's hand-off. For revision B, `make revb_handoff` does all three twice on its one layout in `build/revb/flow/`: from run18's sign-off in `build/signoff/tss_900_b/` into `build/revb/handoff_900/` at 1,111 ps, and from run19's in `build/signoff/tss_b/` into `build/revb/handoff_800/` at 1,250 ps. Those two sets are release 1.4's hand-off, with one GDS, LEF and netlist.

The SoC test team's description of the chains, the TAP and the BIST sequence is `doc/test.rst`. The integration notes (placement, pins, clocks, resets, port budgets, supply and IR drop) are `doc/integration.rst`.

## Running the checks

`make ci` runs what continuous integration runs (`.ci/run` calls it). On a clean checkout of 04c3409, with an empty HOME and nothing else running, it took 21.8 minutes (1,309 s). A trial of f48eb59, with revision B's 800 MHz sign-off run and a hand-off build beside it, took 20.3 minutes. The quick sign-off groups (lock, design, bench, mutants, coverage) run beside a chain of the rest, beside a third lane with the lock, design and bench groups of ECO 1's configuration on the patched copies (`signoff_eco_quick`) and of the grade's configuration (`signoff_grade_quick`), whose bench groups took about six minutes each, and beside a fourth lane for revision B: the lock, design and bench groups of both bins (`signoff_revb_quick`), its bench failing with the old IDCODE (`revb_bench_fault`), and the revision field on its synthesized netlist with its folded fault (`check_revision`, `check_revision_fault`). Before revision B, CI took 15.4 minutes on a clean checkout of 33cf370. The chain holds synthesis and the layout flow through scan stitching, an equivalence proof of the placed netlist against the RTL, the early sign-off run on the placed layout, the layout check on that layout and on layouts with planted faults (`tests/cases/`), the scan shift simulation through every chain of the placed netlist and on a broken chain, the four-state reset simulation on the RTL and on the RTL with a reset removed, the mutant proofs (`make formal`), the grade's proofs with their planted faults (`grade_proofs`, `grade_row_product`), and the verdict check on an OPEN report (`signoff_passed_fault`). With the grade's groups in the chain, the same CI took 23.6 minutes on a clean checkout of 62e6fbb.

`make signoff` signs off release 1.4: it builds release 1.1 and ECO 1 (whose final DEF gives the pins), then revision B (`make revb`), runs the whole sign-off of the 900 MHz bin (`signoff_900_b`) and of the 800 MHz bin (`signoff_b`), and then the project's own checks on the layout (`revb_checks`), and it fails unless each report's verdict is PASS. `SIGNOFF_FLAGS` passes `--record` or `--release` to the sign-off runs. The own checks are utilization, keep-out, pin sides, layers, SLVT share and chains (`check_layout_final`, with its faults), the SRAM clock lead (`check_sram_lead`, with its faults and inputs it cannot run on), the scan shift simulation of the routed netlist (`scan_shift`), the four-state reset simulation of the RTL and the routed netlist (`reset_x`), the spare cells (`check_spares`, with five planted faults) and the revision field (`check_revision`, with its fault). The stages can also be run one at a time (`make synth`, `floorplan`, `power_grid`, `scan_swap`, `place`, `scan_stitch`, `clock_tree`, `global_route`, `detail_route`, `final`). Each saves its database and DEF in `build/flow/` and starts from the one before; revision B adds `spares` after `place`. `make eco` runs the ECO alone on an existing build, saving each step in `build/eco1/flow/`. `make sim` runs every bench run in the simulator. The grade's targets run the same recipes with `GRADE=tss_900` in `build/tss_900/`: `make grade` (its layout, after release 1.2's), `grade_synth`, `grade_sim`, `grade_formal`, `grade_equiv`, `grade_checks` and `grade_handoff`. Revision B's run with `GRADE=revb` in `build/revb/`: `make revb`, `revb_synth`, `revb_sim`, `revb_equiv`, `revb_checks`, `revb_handoff`, and the rehearsal's `rehearsal`, `signoff_rehearsal` and `rehearsal_fault` in `build/revb_rehearsal/`. Any stage can be run alone as `make GRADE=NAME STAGE`. `make path_families` and `make hold_cells` group a routed layout's setup endpoints and hold cells by the registers and pins at their ends.

## Tools

The project needs the installed `signoff` command, which is its sign-off; it is configured in `signoff/tss.toml` for release 1.1, `signoff/tss_eco1.toml` for ECO 1 and `signoff/tss_b.toml` for revision B's 800 MHz bin, with the locked limits in `signoff/tss.limits.toml`, and in `signoff/tss_900.toml` for the 900 MHz grade, `signoff/tss_900_b.toml` for revision B's 900 MHz bin and `signoff/tss_b_rehearsal.toml` for the rehearsal, never released, with those in `signoff/tss_900.limits.toml`. Only its SIGNOFF PASS is a sign-off. Synthesis, layout, simulation and equivalence run on the tools described, with their versions, in the notes under `tools/`. OpenROAD, KLayout, Verilator, SymbiYosys, Rumur and the ASAP7 platform of the installed flow do the rest.
