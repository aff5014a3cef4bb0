# Asabra-TSS

Asabra-TSS is the tile-memory spill and prefetch scheduler of a mobile GPU's shader core. When a tile's records overflow the tile buffer, it evicts them to DRAM over a 256-bit AXI4 master in a swizzled layout, and it reads them back ahead of the tile's next pass. It is built in ASAP7 as one flat block of about 41,000 placed cells with ten SRAM macros, sixteen scan chains, memory BIST and an IEEE 1149.1 TAP. It comes in two parts with one function. The phone part (release 1.5, revision B1) has a portrait outline of 162.00 x 202.50 um, and derivative W (release 1.6) is the same function laid out anew for a tablet SoC in a landscape outline of 203.04 x 161.46 um, with the tile-buffer port on the north edge, the AXI master on the south, the process-monitor keep-out at the south-east corner and a part number of its own (IDCODE 32'h1A5B_1001). Each part serves the GPU's 800 MHz and 900 MHz bins with one layout. The behaviour is set out in the [Asabra-TSS specification](doc/specification.rst) and, port by port, in the [Asabra-TSS interface](doc/interface.rst).

<img src="runs/routed_w_small.png" alt="routed layout of derivative W" width="300">

Derivative W's routed layout: the staging row across the top with a channel for each pair, the bitmap group in the south-west, the prefetch queue south of the spill pair and the keep-out at the south-east corner ([full size](runs/routed_w.png), record in [Derivative W](runs/tss_w.rst)).

## Targets and measured results

### Derivative W (release 1.6)

Measured on the layout that `make w` builds (final DEF md5 73346319..., the same in every build so far), by the whole sign-off with `--record` named in each column's head and by `make w_checks`. The release runs run30 and run31 (`make signoff` on a clean clone of 298d96b, 111.9 minutes, exit 0) judged the same layout again with `--release` and matched every recorded figure (19 of 19 in each bin). The record is [Derivative W](runs/tss_w.rst). Timing is sign-off's on extracted parasitics, setup at SS and hold at FF.

| target | specification | 900 MHz bin: run26 (`tss_900_w`, 766738b) | 800 MHz bin: run27 (`tss_w`, b820188) | source |
|---|---|---|---|---|
| core clock in `func`, `capture`, `bist` | 1.111 ns with 55.6 ps to spare, 1.25 ns with 62.5 ps aimed at | setup +92.8 ps at SS | setup +231.8 ps at SS | sign-off |
| hold at FF | met in every mode, +10 ps aimed at | +14.2 ps | +14.2 ps | sign-off |
| port registers near the mean clock arrival | within 5% of the period | 14.1 ps | 14.1 ps | sign-off |
| static IR drop at peak load, each bin's SRAM powers | 2.4% per rail | 0.84% (5.3 mV) | 0.75% (4.7 mV) | sign-off |
| throughput, first read, BIST | one beat per cycle each way, at most 8 cycles, under 20,000 cycles | 1 and 1, 7, 2,830 | 1 and 1, 7, 2,806 | sign-off, bench |
| DRC, LVS | clean | 0, LVS passes | 0, LVS passes | sign-off |
| outline, die area | 203.04 x 161.46 um, within 32,805 um2 | 203.04 x 161.46 um, 32,783 um2, ratio 1.2575 | the same layout | sign-off, `make w_checks` |
| utilization, spares included | within one point of 53%, at most 54% | 53.5% | the same layout | `make w_checks` |
| SLVT share | at most 25% | 0% | the same layout | `make w_checks` |
| pins, keep-out | every port on its edge and layers, keep-out clear at the south-east corner | 0 pins off, nothing on M1 to M7 in the keep-out | the same layout | `make w_checks` |
| scan chains | 16 within 2%, pins on the west edge | 602 to 603 flops, every bit shifted through the routed netlist | the same layout | `make w_checks` |
| IDCODE | 32'h1A5B_1001, version 1 from the revision cells | read from the routed netlist; bench passes on RTL and both netlists | the same layout | `make w_idcode`, sign-off |

### Phone part (release 1.5)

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

* The specification, the interface, the design review table (DR-01 to DR-54) and the ordering models (`make model`, outside CI).
* The RTL with 48 hazard entries, a self-checking testbench of twelve runs that also passes on the synthesized and routed netlists, and proofs that the mutants no bench run catches change no output.
* Releases 1.1 to 1.5, each with SIGNOFF PASS in its release runs and its own checks passed, each rebuilt byte for byte from main.
* Release 1.6, derivative W: a new full-layer layout in the landscape outline, SIGNOFF PASS in both bins with `--record` (run26, run27), its own checks and both bins' hand-off views passed, and two streams of its final DEF give the same GDS.

Open, or weak (the release history gives these and the smaller items in full):

* `make signoff` has not been seen refusing a real OPEN run, only a written OPEN report and a real FAIL, because every configuration keeps an empty pending list.
* Releases 1.1 to 1.3 were not signed off again from main, although their final DEFs rebuild byte for byte.
* Four mutant survivors (14, 90, 91, 104) are covered by proofs, not by a bench run. In derivative W those proofs read the TAP as a black box, so the part number reaches the bench, the gate-level runs and equivalence but no proof.
* ECO 2's spare assignment weighs distance alone, its comparison is a simulation that sign-off's equivalence then proves, and no test pattern set was made for the spare flops that capture AXI_CACHE in release 1.5.
* Derivative W's synthesized netlist has 453 fewer cells than release 1.5's from the same RTL and missed its own estimate by 163 ps; the cause was not traced. Nor were the causes of its 109 more hold cells.
* The reference model's prefetch check misses a scheduler that skips only some patterns of spilled records, and release 1.2's netlist against the grade's equivalence proof ends INCONCLUSIVE.

## Building and checking

| target | what it does |
|---|---|
| `make w` | builds derivative W's layout in `build/w/flow/` from synthesis of its patched RTL (`build/w/src/`, `make w_src`) |
| `make w_sim`, `w_bench_fault`, `w_equiv`, `w_formal` | every bench run on the derivative's RTL, the bench failing on release 1.5's part number, equivalence of its synthesized netlist, and the proofs |
| `make w_checks`, `w_handoff`, `w_channels` | the project's own checks on its layout, both bins' hand-off views, and the staging channels' track use |
| `make revb1`, `revb1_checks`, `revb1_handoff` | release 1.5's layout by ECO 2's edit stages, its own checks and its hand-off views |
| `make GRADE=NAME STAGE` | one stage of the flow with the settings `grade/NAME.mk` (`w` for derivative W) |
| `make sim`, `make model`, `make formal` | every bench run, the ordering models (outside CI), and the mutant proofs |

The earlier releases' targets are listed in the release history.

`make ci` runs what continuous integration runs (`.ci/run` calls it). Six lanes run side by side: the quick sign-off groups, a chain of synthesis and layout through scan stitching with its checks and proofs, the quick groups of ECO 1 and the grade, revision B's and revision B1's quick groups with their faults, and derivative W's quick groups with its bench fault and its placed layout's checks and faults. On a clean checkout of 6b75379 with an empty HOME it took 14.2 minutes, beside release 1.6's release run. The release history gives the lanes in full and the earlier times.

`make signoff` signs off release 1.6. It builds derivative W, writes its feed points from the final DEF and compares them with `signoff/power_sources_w.toml`, runs the whole sign-off of each bin (`signoff_900_w`, `signoff_w_800`) and then the project's own checks (`w_checks`), and fails unless each verdict is PASS. `SIGNOFF_FLAGS` passes `--record` or `--release`. `make signoff_1_5` and `make signoff_1_4` sign off the phone part's releases 1.5 and 1.4 the same way.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and only its SIGNOFF PASS is a sign-off. Release 1.6 is configured in `signoff/tss_900_w.toml` and `signoff/tss_w.toml` and release 1.5 in `signoff/tss_900_b1.toml` and `signoff/tss_b1.toml`, which include the locked limits `signoff/tss_900.limits.toml` and `signoff/tss.limits.toml`. Synthesis, layout, simulation and equivalence run on the tools described, with their versions, in [Tools](tools/README.rst). OpenROAD, KLayout, Verilator, SymbiYosys, Rumur and the ASAP7 platform of the installed flow do the rest.

## Documents

* [Release history](runs/releases.rst): each release's commit, changes, sign-off runs, records, measured figures, open items, how to rebuild and sign it off again, and the CI times.
* [Runs](runs/README.rst): the table of runs and the records of those that decided something, derivative W's in [Derivative W](runs/tss_w.rst) and ECO 2's in [ECO 2: AXI_CACHE on revision B's spares](runs/eco2.rst).
* Under `doc/`: the [specification](doc/specification.rst), the [interface](doc/interface.rst), the [integration notes](doc/integration.rst), the [scan chains and memory BIST](doc/test.rst), the [testbench](doc/testbench.rst), the [ordering models](doc/ordering.rst) and the [design review](doc/design_review.rst).
