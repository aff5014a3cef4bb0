# Asabra-TSS

Asabra-TSS is the tile-memory spill and prefetch scheduler of a mobile GPU's shader core. When a tile's records overflow the tile buffer, it evicts them to DRAM over a 256-bit AXI4 master in a swizzled layout, and it reads them back ahead of the tile's next pass. It is built in ASAP7 as one flat block of about 42,000 placed cells with ten SRAM macros, sixteen scan chains, memory BIST and an IEEE 1149.1 TAP, on a 162.00 x 202.50 um outline. The current release, 1.5, is revision B1: revision B's one layout for the GPU's 800 MHz and 900 MHz bins, with the AXI cache attribute made a configuration register (CONFIG register 4, AXI_CACHE) by a change of metal alone on its spare cells. The behaviour is set out in the [Asabra-TSS specification](doc/specification.rst) and, port by port, in the [Asabra-TSS interface](doc/interface.rst).

<img src="runs/routed_revb1_small.png" alt="routed layout of revision B1" width="240">

Revision B1's routed layout, with the spare cells in magenta and the 50 that ECO 2 used in green ([full size](runs/routed_revb1.png)).

## Targets and measured results

The figures are release 1.5's, measured on the layout that `make revb1` builds (final DEF md5 4f7932ca..., the same on a clean clone). Sign-off figures come from the whole sign-off with `--record` named in the column's head, and the release runs run24 and run25 (`make signoff` on a clean clone of 07611ab) judged the same layout again with `--release` and matched every recorded figure (19 of 19 in each bin). Project checks were run by `make revb1_checks` on the same layout. Timing is sign-off's on extracted parasitics, setup at SS (0.63 V, 100 C) and hold at FF, with 5% derates (10% on the SRAMs). Paths through the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates. Every other target of release 1.2's table in the [release history](runs/releases.rst) holds for both bins.

| target | specification | 900 MHz bin: run22 (`tss_900_b1`, 829bbfe) | 800 MHz bin: run23 (`tss_b1`, 0dffcb5) | source |
|---|---|---|---|---|
| core clock in `func`, `capture`, `bist` | 1.111 ns with 55.6 ps to spare, 1.25 ns with 62.5 ps aimed at | setup +87.1 ps at SS | setup +226.1 ps at SS | sign-off |
| hold at FF | met in every mode, +10 ps aimed at | +14.0 ps | +14.0 ps | sign-off |
| metal-only change | no cell added, removed, resized or moved; the planned 89 nets rerouted | 0, 0, 0, 0 and 89; placement, clock tree, base layers, ports, pins and outline unchanged | the same layout | sign-off |
| port registers near the mean clock arrival | within 5% of the period | 9.0 ps | 9.0 ps of 62.5 | sign-off |
| static IR drop at peak load, each bin's SRAM powers | 2.4% per rail | 1.16% (7.3 mV) | 1.04% (6.5 mV, VDD) | sign-off |
| power on the workload | recorded | 29.6 mW at 900 MHz | 26.5 mW at 800 MHz | sign-off |
| throughput, first read, BIST | one beat per cycle each way, at most 8 cycles, under 20,000 cycles | 1.000 and 1.000, 7, 2,830 | 1.000 and 1.000, 7, 2,806 | sign-off, bench |
| coverage, mutants, gate-level simulation | 90% of lines and branches, 26 of 30 and 14 of 20, every run | 99.77% and 99.35%, 29 of 30 and 17 of 20, 24 of 24 | 99.77% and 99.48%, 29 of 30 and 17 of 20, 24 of 24 | sign-off |
| DRC, LVS | clean | 0 on 72 of 357 windows, LVS passes | 0 on 72 of 357 windows, LVS passes | sign-off |
| IDCODE | 32'h2A5B_0001, version field from the revision cells | read by the bench, field fed by the revision cells in the routed netlist | the same layout | sign-off, `make check_revision` |
| utilization, spares included | within one point of 53%, at most 54% | 53.6% | the same layout | `make revb1_checks` |
| SLVT share | at most 25% | 0% | the same layout | `make revb1_checks` |
| scan chains, spare flops included | 16 within 2%, in revision B's order | 16 of 602 to 603 flops, every bit shifted through the routed netlist, order equal to revision B's | the same layout | `make revb1_checks` |
| SRAM clocks ahead of their input registers | at least 45 ps at FF | 62.0 to 86.1 ps | the same layout | `make revb1_checks` |
| four-state reset | no control output unknown, the cache ports included | none | the same layout | `make revb1_checks` |
| spares | used ones connected and listed, all others tied | 50 used, 915 tied | the same layout | `make check_spares` |

## What is closed and what is open

Closed:

* The specification, the interface, the design review table (DR-01 to DR-51) and the ordering models (`make model`, outside CI).
* The RTL with 48 hazard entries, a self-checking testbench of twelve runs that also passes on the synthesized and routed netlists, and proofs that the mutants no bench run catches change no output.
* Releases 1.1 to 1.4, each with SIGNOFF PASS in its release runs and the project's own checks passed on its layout, and each rebuilt byte for byte from main.
* Release 1.5: ECO 2 on revision B's spares, with SIGNOFF PASS in both bins' record and release runs (run22 to run25), its own checks passed and both bins' hand-off views.

Open, or weak (the release history gives these and the smaller items in full):

* `make signoff` has not been seen refusing a real OPEN run, only a written OPEN report and a real FAIL, because every configuration keeps an empty pending list.
* Releases 1.1 to 1.3 were not signed off again from main, although their final DEFs rebuild byte for byte.
* Four mutant survivors (14, 90, 91, 104) are covered by proofs, not by a bench run. The grade's 22 and 24 are now caught by the victim-order case.
* ECO 2's spare assignment weighs distance alone, with timing drawn in by the patch's `near` lines and read from its timing stage, and its comparison is a simulation that sign-off's equivalence then proves. No test pattern set was made for the spare flops that now capture function.
* ECO 2 took most spares of its clusters around the decoder: the control logic's nearest unused NAND2 or NOR2 now lies up to 37.6 um away, and buffer up to 47.9 um.
* What sets revision B's LVT share (11.5% against the grade's 7.9%) was traced to the clock-tree stage's setup repair, but not to the synthesized netlists behind it. The causes of the hold cell counts were not traced.
* The reference model's prefetch check misses a scheduler that skips only some patterns of spilled records, and release 1.2's netlist against the grade's equivalence proof ends INCONCLUSIVE.
* The rehearsal ran no coverage, mutants, gate-level simulation, DRC or IR drop, and the hand-off views of releases 1.2 and 1.3 were not built again with the later timing-model sessions.

## Building and checking

| target | what it does |
|---|---|
| `make revb1` | builds release 1.5's layout in `build/revb1/flow/` by ECO 2's edit stages, from revision B's final DEF (`make revb`) |
| `make eco2_src`, `eco2_synth`, `eco2_sim` | the patched RTL and bench copies in `build/eco2/src/`, their synthesis and every bench run |
| `make eco2_bench_fault`, `eco2_mutants`, `eco2_edit_fault` | the patched bench failing on revision B's RTL, the mutants of the change, and a planted patch that the spares cannot carry |
| `make revb1_checks`, `revb1_masks` | the project's own checks on release 1.5's layout, and its changed layers against revision B's GDS |
| `make revb1_handoff` | both bins' hand-off views, into `build/revb1/handoff_900/` and `build/revb1/handoff_800/` |
| `make revb`, `make GRADE=NAME STAGE` | revision B's layout, and one stage of the flow with the settings `grade/NAME.mk` |
| `make sim` | every bench run in the simulator |
| `make model`, `make formal` | the ordering models (outside CI), and the proofs that the surviving mutants change no output |

The earlier releases' targets are listed in the release history.

`make ci` runs what continuous integration runs (`.ci/run` calls it). Five lanes run side by side: the quick sign-off groups, a chain of synthesis and layout through scan stitching with its checks and proofs, the quick groups of ECO 1 and the grade, revision B's quick groups with its IDCODE checks, and revision B1's quick groups with its bench fault and the edit step's planted fault. On a clean checkout of 0dffcb5 with an empty HOME it took 14.2 minutes, beside a whole sign-off run. The release history lists every lane's contents and the earlier times.

`make signoff` signs off release 1.5. It builds releases 1.1 and 1.2 (whose final DEF gives the pins), revision B and revision B1, runs the whole sign-off of each bin (`signoff_900_b1`, `signoff_b1`) and then the project's own checks (`revb1_checks`), and fails unless each verdict is PASS. `SIGNOFF_FLAGS` passes `--record` or `--release`. `make signoff_1_4` signs off release 1.4 the same way.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and only its SIGNOFF PASS is a sign-off. Release 1.5 is configured in `signoff/tss_900_b1.toml` and `signoff/tss_b1.toml`, which include the locked limits `signoff/tss_900.limits.toml` and `signoff/tss.limits.toml`. Synthesis, layout, simulation and equivalence run on the tools described, with their versions, in [Tools](tools/README.rst). OpenROAD, KLayout, Verilator, SymbiYosys, Rumur and the ASAP7 platform of the installed flow do the rest.

## Documents

* [Release history](runs/releases.rst): each release's commit, changes, sign-off runs, records, measured figures, open items, how to rebuild and sign it off again, and the CI times.
* [Runs](runs/README.rst): the table of runs and the records of those that decided something, ECO 2's in [ECO 2: AXI_CACHE on revision B's spares](runs/eco2.rst).
* Under `doc/`: the [specification](doc/specification.rst), the [interface](doc/interface.rst), the [integration notes](doc/integration.rst), the [scan chains and memory BIST](doc/test.rst), the [testbench](doc/testbench.rst), the [ordering models](doc/ordering.rst) and the [design review](doc/design_review.rst).
