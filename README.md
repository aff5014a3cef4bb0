# Asabra-TSS

Asabra-TSS is the tile-memory spill and prefetch scheduler of a mobile GPU's shader core. When a tile's records overflow the tile buffer, it evicts them to DRAM over a 256-bit AXI4 master in a swizzled layout, and it reads them back ahead of the tile's next pass. It is built in ASAP7 as one flat block of about 41,000 placed cells with ten SRAM macros, sixteen scan chains, memory BIST and an IEEE 1149.1 TAP. Release 1.7 ships it as two parts with one function, each laid out anew with the corrected scheduler. Revision C is the phone part, in a portrait outline of 162.00 x 202.50 um with release 1.5's pins (IDCODE 32'h3A5B_0001). Derivative W is the same function for a tablet SoC in a landscape outline of 203.04 x 161.46 um, with the tile-buffer port on the north edge, the AXI master on the south, the process-monitor keep-out at the south-east corner and a part number of its own (IDCODE 32'h2A5B_1001). Each part serves the GPU's 800 MHz and 900 MHz bins with one layout. The behaviour is set out in the [Asabra-TSS specification](doc/specification.rst) and, port by port, in the [Asabra-TSS interface](doc/interface.rst).

<img src="runs/routed_revc_small.png" alt="routed layout of revision C" width="240">

Revision C's routed layout, with the tile-buffer port on the west edge, the AXI master on the east edge below the keep-out at the north-east corner, and the command and test pins on the south edge ([full size](runs/routed_revc.png), W's in [runs](runs/routed_w.png), record in [Release 1.7](runs/release_1_7.rst)).

## Targets and measured results

Both parts are measured on the layouts that `make revc` and `make w` build (final DEF md5 3f65fa73... and 93b19f72..., the same on a clean clone), by the whole sign-off with `--record` named in each column's head and by the project's own checks (`make revc_checks`, `make w_checks`). The four runs came from one `make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_THREADS=12` on a clean clone of d7f5759 with an empty HOME, which built both layouts, found each part's feed points equal to its committed file, passed each part's own checks and exited 0 in 158.9 minutes. The release runs run37 to run39 (`make signoff SIGNOFF_FLAGS=--release` in the same clone at 516d6d1, the commit holding the records) judged the same layouts again in `tss_900_c`, `tss_c` and `tss_900_w` and matched every recorded figure (19 of 19 in each). The command was stopped after run39, so `tss_w` has no release run. Timing is sign-off's on extracted parasitics, setup at SS (0.63 V, 100 C) and hold at FF, with 5% derates (10% on the SRAMs). Paths through the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates.

### Revision C, the phone part (release 1.7)

| target | specification | 900 MHz bin: run33 (`tss_900_c`, d7f5759) | 800 MHz bin: run34 (`tss_c`, d7f5759) | source |
|---|---|---|---|---|
| core clock in `func`, `capture`, `bist` | 1.111 ns with 55.6 ps to spare, 1.25 ns with 62.5 ps aimed at | setup +108.7 ps at SS | setup +247.7 ps at SS | sign-off |
| hold at FF | met in every mode, +10 ps aimed at | +14.8 ps | +14.8 ps | sign-off |
| port registers near the mean clock arrival | within 5% of the period | 15.9 ps | 15.9 ps | sign-off |
| static IR drop at peak load, each bin's SRAM powers | 2.4% per rail | 0.91% (5.8 mV) | 0.81% (5.1 mV) | sign-off |
| power on the workload | recorded | 29.7 mW at 900 MHz | 26.5 mW at 800 MHz | sign-off |
| throughput, first read, BIST | one beat per cycle each way, at most 8 cycles, under 20,000 cycles | 1.000 and 1.000, 7, 2,830 | 1.000 and 1.000, 7, 2,806 | sign-off, bench |
| coverage, mutants, gate-level simulation | 90% of lines and branches, 26 of 30 and 14 of 20, every run | 99.77% and 99.35%, 29 of 30 and 17 of 20, 24 of 24 | 99.77% and 99.35%, 29 of 30 and 17 of 20, 24 of 24 | sign-off |
| DRC, LVS | clean | 0, LVS passes | 0, LVS passes | sign-off |
| IDCODE | 32'h3A5B_0001, version 3 from the revision cells | read by the bench on RTL and netlists, field fed by the revision cells in the routed netlist | the same layout | sign-off, `make revc_checks` |
| pins and outline | release 1.5's | 1,413 signal pins equal to release 1.5's, 162.00 x 202.50 um | the same layout | `make revc_checks` |
| utilization, spares included | within one point of 53%, at most 54% | 53.5% | the same layout | `make revc_checks` |
| SLVT share | at most 25% | 0% | the same layout | `make revc_checks` |
| scan chains, spare flops included | 16 within 2% | 16 of 602 to 603 flops, every bit shifted through the routed netlist | the same layout | `make revc_checks` |
| SRAM clocks ahead of their input registers | at least 45 ps at FF | 65.4 to 103.4 ps | the same layout | `make revc_checks` |
| four-state reset | no control output unknown, the cache ports included | none | the same layout | `make revc_checks` |
| spares | all tied, none used | 965 tied | the same layout | `make revc_checks` |

### Derivative W (release 1.7)

| target | specification | 900 MHz bin: run35 (`tss_900_w`, d7f5759) | 800 MHz bin: run36 (`tss_w`, d7f5759) | source |
|---|---|---|---|---|
| core clock in `func`, `capture`, `bist` | 1.111 ns with 55.6 ps to spare, 1.25 ns with 62.5 ps aimed at | setup +113.7 ps at SS | setup +252.7 ps at SS | sign-off |
| hold at FF | met in every mode, +10 ps aimed at | +13.0 ps | +13.0 ps | sign-off |
| port registers near the mean clock arrival | within 5% of the period | 14.4 ps | 14.4 ps | sign-off |
| static IR drop at peak load, each bin's SRAM powers | 2.4% per rail | 1.08% (6.8 mV) | 0.96% (6.0 mV) | sign-off |
| power on the workload | recorded | 29.4 mW at 900 MHz | 26.3 mW at 800 MHz | sign-off |
| throughput, first read, BIST | one beat per cycle each way, at most 8 cycles, under 20,000 cycles | 1.000 and 1.000, 7, 2,830 | 1.000 and 1.000, 7, 2,806 | sign-off, bench |
| coverage, mutants, gate-level simulation | 90% of lines and branches, 26 of 30 and 14 of 20, every run | 99.77% and 99.35%, 29 of 30 and 17 of 20, 24 of 24 | 99.77% and 99.35%, 29 of 30 and 17 of 20, 24 of 24 | sign-off |
| DRC, LVS | clean | 0, LVS passes | 0, LVS passes | sign-off |
| outline, die area | 203.04 x 161.46 um, within 32,805 um2 | 203.04 x 161.46 um, 32,783 um2, ratio 1.2575 | the same layout | sign-off, `make w_checks` |
| IDCODE | 32'h2A5B_1001, version 2 | read from the routed netlist; bench passes on RTL and both netlists | the same layout | `make w_idcode`, sign-off |
| utilization, spares included | within one point of 53%, at most 54% | 53.2% | the same layout | `make w_checks` |
| SLVT share | at most 25% | 0% | the same layout | `make w_checks` |
| pins, keep-out | every port on its edge and layers, keep-out clear at the south-east corner | 0 pins off, nothing on M1 to M7 in the keep-out | the same layout | `make w_checks` |
| scan chains | 16 within 2%, pins on the west edge | 602 to 603 flops, every bit shifted through the routed netlist | the same layout | `make w_checks` |
| SRAM clocks ahead of their input registers | at least 45 ps at FF | 62.6 to 98.6 ps | the same layout | `make w_checks` |
| four-state reset | no control output unknown, the cache ports included | none | the same layout | `make w_checks` |

## What is closed and what is open

Closed:

* The specification, the interface, the design review table (DR-01 to DR-57) and the ordering models (`make model`, outside CI).
* The RTL with 48 hazard entries, a self-checking testbench of twelve runs that also passes on the synthesized and routed netlists, and proofs that the mutants no bench run catches change no output.
* The scheduler's three faults at the ports of releases 1.5 and 1.6 (the `tb_evict` handshake before the victim's first SPILL request, an eviction request with no closed tile holding a CONFIG and a BIST start, an OPEN refused at the open limit stopping its tile's spill), each with a bench case that fails on the scheduler before the fix (`make evict_bench_fault`).
* Releases 1.1 to 1.6, each with SIGNOFF PASS in its release runs and its own checks passed. They are rebuilt and signed off by their targets at 80c0cfa, the last commit before the scheduler changed.
* Release 1.7: both parts laid out anew with the corrected scheduler, SIGNOFF PASS in all four configurations with `--record` (run33 to run36), own checks passed. Both bins' hand-off views of both parts were built from those runs and passed every check, with each planted fault caught.

Open, or weak (the release history gives these and the smaller items in full):

* `tss_w` has no release run, and the release runs judged the record runs' build rather than a new clean build.
* `make signoff` has not been seen refusing a real OPEN run, only a written OPEN report and a real FAIL, because every configuration keeps an empty pending list.
* Four mutant survivors (14, 90, 91 and 103, the last numbered 104 before release 1.7) are covered by proofs, not by a bench run. Those proofs read the TAP as a black box, so the part numbers and versions reach the bench, the gate-level runs and equivalence but no proof.
* The ordering model of the messages still holds the old eviction handshake and lets an OPEN stop a spill at any open count. It was not changed or run for release 1.7.
* The bench misses a scheduler that reads only fully spilled tiles at the prefetch head (the limits run's partly spilled case cannot arise under the new refusal), does not check `tb_evict_ready` while `tb_evict_valid` is low, and its model counts a PREFETCH behind a waiting RELEASE, which the interface does not. On the old scheduler the fault target does not reach evict_waiting's BIST step.
* CI took 27.4 and 31.8 minutes in its two trials, each beside a whole sign-off run, over its 20-minute aim.
* Neither part's new chain order has a test pattern set. The chain files are in the hand-off views.
* W's synthesized netlist has 419 more cells than revision C's, from RTL that differs in the IDCODE alone, and the cause was not traced. At release 1.6 the difference went the other way.
* The reference model's prefetch check misses a scheduler that skips only some patterns of spilled records.

## Building and checking

| target | what it does |
|---|---|
| `make revc` | builds revision C's layout in `build/revc/flow/` from synthesis of ECO 2's patched copies (`build/eco2/src/`, `make eco2_src`) at version 3 |
| `make w` | builds derivative W's layout in `build/w/flow/` from its patched copies (`build/w/src/`, `make w_src`) at version 2 |
| `make revc_sim`, `w_sim`, `evict_bench_fault` | every bench run on each part's RTL, and the three eviction cases failing on the scheduler before the fix |
| `make revc_bench_fault`, `w_bench_fault`, `revc_equiv`, `w_equiv`, `revc_formal`, `w_formal` | each part's bench failing on a wrong IDCODE, equivalence of its synthesized netlist, and the proofs |
| `make revc_checks`, `w_checks`, `revc_handoff`, `w_handoff` | the project's own checks on each layout and both bins' hand-off views |
| `make GRADE=NAME STAGE` | one stage of the flow with the settings `grade/NAME.mk` (`revc`, `w`) |
| `make sim`, `make model`, `make formal` | every bench run on `rtl/`, the ordering models (outside CI), and the mutant proofs |

`make ci` runs what continuous integration runs (`.ci/run` calls it). Six lanes run side by side: revision C's 900 MHz quick groups with mutants and coverage; revision C's placed flow, with its stitched netlist proved equal to its RTL, `--early` of both its configurations on the placed DEF, and its layout, scan and reset checks with their faults; revision C's 800 MHz quick groups with the proofs; W's two bins' quick groups, each with bench faults; and W's placed flow with the same proof, early runs and checks. On a clean checkout of d1369dc with an empty HOME it passed in 27.4 minutes, beside release 1.7's 900 MHz sign-off run of W, which is over the 20-minute aim. The release history gives the lanes in full and the earlier times.

`make signoff` signs off release 1.7. It builds both parts, writes each part's feed points from its final DEF and compares them with `signoff/power_sources.toml` and `signoff/power_sources_w.toml`, runs the whole sign-off of each bin (`signoff_900_c`, `signoff_c`, `signoff_900_w`, `signoff_w_800`) with each part's own checks after its two runs (`revc_checks`, `w_checks`), and fails unless each verdict is PASS. `SIGNOFF_FLAGS` passes `--record` or `--release`, and `SIGNOFF_THREADS` sets the sign-off runs' threads. The targets of releases 1.1 to 1.6 run at 80c0cfa and are listed in the release history.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and only its SIGNOFF PASS is a sign-off. Release 1.7 is configured in `signoff/tss_900_c.toml` and `signoff/tss_c.toml` (revision C) and in `signoff/tss_900_w.toml` and `signoff/tss_w.toml` (derivative W), which include the locked limits `signoff/tss_900.limits.toml` and `signoff/tss.limits.toml`. Synthesis, layout, simulation and equivalence run on the tools described, with their versions, in [Tools](tools/README.rst). OpenROAD, KLayout, Verilator, SymbiYosys, Rumur and the ASAP7 platform of the installed flow do the rest.

## Documents

* [Release history](runs/releases.rst): each release's commit, changes, sign-off runs, records, measured figures, open items, how to rebuild and sign it off again, and the CI times.
* [Runs](runs/README.rst): the table of runs and the records of those that decided something, release 1.7's in [Release 1.7](runs/release_1_7.rst) and derivative W's first layout in [Derivative W](runs/tss_w.rst).
* Under `doc/`: the [specification](doc/specification.rst), the [interface](doc/interface.rst), the [integration notes](doc/integration.rst), the [scan chains and memory BIST](doc/test.rst), the [testbench](doc/testbench.rst), the [ordering models](doc/ordering.rst) and the [design review](doc/design_review.rst).
