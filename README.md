# Asabra-TSS

Asabra-TSS is the tile-memory spill and prefetch scheduler of a mobile GPU's shader core. When a tile's records overflow the tile buffer, it evicts them to DRAM over a 256-bit AXI4 master in a swizzled layout, and it reads them back ahead of the tile's next pass. It is built in ASAP7 as one flat block of about 42,000 placed cells with ten SRAM macros, sixteen scan chains, memory BIST and an IEEE 1149.1 TAP, on a 162.00 x 202.50 um outline. The current release, 1.4, is revision B, one layout for the GPU's 800 MHz and 900 MHz bins with spare cells for metal-only changes. Release 1.5 (revision B1, which makes the AXI cache attribute programmable with a change of metal alone) is being built. The behaviour is set out in the [Asabra-TSS specification](doc/specification.rst) and, port by port, in the [Asabra-TSS interface](doc/interface.rst).

<img src="runs/routed_revb_small.png" alt="routed layout of revision B" width="240">

Revision B's routed and filled layout, with the spare cells in magenta and the revision cells in green ([full size](runs/routed_revb.png)).

## Targets and measured results

The figures are release 1.4's (commit 7f02bc1). Where the source is sign-off, a figure is that of the whole sign-off with `--record` named in its column's head, and the release run in the same head judged the same layout again with `--release` and compared every recorded figure (19 of 19 in each bin). Rows whose source is a project check were measured by `make revb_checks` on the layout revb-b (built at 11dcf12), and those checks passed again in the release's `make signoff`. Timing is sign-off's on extracted parasitics, setup at SS (0.63 V, 100 C) and hold at FF, with 5% derates (10% on the SRAMs). Paths through the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates. Every other target of release 1.2's table in the [release history](runs/releases.rst) holds for both bins.

| target | specification | 900 MHz bin: run18 (`tss_900_b`, 8bab0f5), release run20 (7f02bc1) | 800 MHz bin: run19 (`tss_b`, 8d48e34), release run21 (7f02bc1) | source |
|---|---|---|---|---|
| core clock in `func`, `capture`, `bist` | 1.111 ns with 55.6 ps to spare, 1.25 ns with 62.5 ps aimed at | setup +117.0 ps at SS | +256.0 ps at SS | sign-off |
| hold at FF | met in every mode, +10 ps aimed at | +14.3 ps | +14.3 ps | sign-off |
| drop-in replacement | release 1.2's ports, pins, pin order and outline | unchanged (frozen check) | unchanged | sign-off |
| port registers near the mean clock arrival | within 5% of the period | 9.0 ps | 9.0 ps of 62.5 | sign-off |
| static IR drop at peak load, each bin's SRAM powers | 2.4% per rail | 1.16% (7.3 mV) | 1.04% (6.5 mV, VDD) | sign-off |
| power on the workload | recorded | 29.6 mW at 900 MHz | 26.5 mW at 800 MHz | sign-off |
| throughput, first read, BIST | one beat per cycle each way, at most 8 cycles, under 20,000 cycles | 1.000 and 1.000, 7, 2,830 | 1.000 and 1.000, 7, 2,806 | sign-off, bench |
| coverage, mutants, gate-level simulation | 90% of lines and branches, 26 of 30 and 14 of 20, every run | 99.83% and 99.48%, 27 of 30 and 17 of 20, 24 of 24 | 99.83% and 99.61%, 27 of 30 and 17 of 20, 24 of 24 | sign-off |
| DRC, LVS | clean | 0 on 72 of 357 windows, LVS passes | 0 on 72 of 357 windows, LVS passes | sign-off |
| IDCODE | 32'h1A5B_0001, version field from the revision cells | read by the bench, field fed by the revision cells | the same layout | sign-off, `make check_revision` |
| utilization, spares included | within one point of 53%, at most 54% | 53.6%, of which spares 107.0 um2 (0.35%) | the same layout | `make revb_checks` |
| SLVT share | at most 25% | 0% (RVT 88.5%, LVT 11.5%) | the same layout | `make revb_checks` |
| scan chains, spare flops included | 16 within 2%, with lockups | 16 of 602 to 603 flops, every bit shifted through the routed netlist | the same layout | `make revb_checks` |
| SRAM clocks ahead of their input registers | at least 45 ps at FF | 62.0 to 86.1 ps | the same layout | `make revb_checks` |
| four-state reset, `tdo` after `trst_n` | no control output unknown, `tdo` 0 | none, 0 in all 405 samples | the same layout | `make revb_checks` |
| spares within reach of the control logic | about 15 um | 12.7 to 13.9 um to the nearest of each kind | the same layout | `make check_spares` |

## What is closed and what is open

Closed:

* The specification, the interface, the design review table (DR-01 to DR-47) and the ordering models (`make model`, outside CI).
* The RTL with 48 hazard entries, a self-checking testbench of twelve runs that also passes on the synthesized and routed netlists, and proofs that the mutants no bench run catches change no output.
* Constraints for the four modes, and the flow from synthesis to a GDS on the frozen outline.
* Releases 1.1 to 1.4, each with SIGNOFF PASS in its release runs and the project's own checks passed on its layout. These are release 1.1, ECO 1 on its layout (1.2), the 900 MHz grade with its proved restructures (1.3), and revision B in both bins with its spare cells, revision cells and metal-only rehearsal (1.4).
* The hand-off views with their checks, the scan and BIST description for the SoC test team, and the integration notes.
* No configuration has a pending row. Nothing that sign-off judges fails, and every project check passes on revision B's layout.

Open, or weak (the release history gives these and the smaller items in full, release by release):

* Release 1.5 has no figures yet, and the spare cells have not been used by a real change.
* `make signoff` ran end to end once, for release 1.4, and has not been seen refusing a real OPEN run.
* Releases 1.1 to 1.3 were not signed off again from main, although their final DEFs rebuild byte for byte.
* Six mutant survivors (14, 90, 91, 104, and the grade's 22 and 24) are covered by proofs, not by a bench run.
* The causes of the hold cell counts (run10's 1,840, the grade's 2,027) and of revision B's LVT share (11.5% against the grade's 7.9%) were not traced.
* The flow's routed timing still differs from sign-off's by about 4.5 ps of extraction on average.
* The reference model's prefetch check misses a scheduler that skips only some patterns of spilled records.
* Release 1.2's netlist against the grade's equivalence proof ends INCONCLUSIVE, not with a difference.
* The rehearsal ran no coverage, mutants, gate-level simulation, DRC or IR drop.
* The hand-off views of releases 1.2 and 1.3 were not built again with the later timing-model sessions.
* ECO 1's net list is written without DEF escapes, so a later ECO whose changed nets have brackets in their names must escape them.

## Building and checking

| target | what it does |
|---|---|
| `make revb` | builds release 1.4's layout in `build/revb/` from `grade/revb.mk` |
| `make synth`, `floorplan`, `power_grid`, `scan_swap`, `place`, `spares`, `scan_stitch`, `clock_tree`, `global_route`, `detail_route`, `final` | the stages one at a time, each saving its database and DEF and starting from the one before (`spares` only in revision B) |
| `make GRADE=NAME STAGE` | one stage in the build folder of the settings `grade/NAME.mk` |
| `make sim` | every bench run in the simulator |
| `make revb_synth`, `revb_sim`, `revb_equiv` | revision B's synthesis, bench and equivalence proof |
| `make revb_checks` | the project's own checks on revision B's layout |
| `make revb_handoff` | both bins' hand-off views, into `build/revb/handoff_900/` and `build/revb/handoff_800/` |
| `make rehearsal`, `signoff_rehearsal`, `rehearsal_fault` | the metal-only rehearsal in `build/revb_rehearsal/` |
| `make eco2_src`, `eco2_synth` | release 1.5's patched RTL copies in `build/eco2/src/`, and their synthesis |
| `make model`, `make formal` | the ordering models (outside CI), and the proofs that the surviving mutants change no output |
| `make path_families`, `make hold_cells` | a routed layout's setup endpoints and hold cells, grouped by the registers and pins at their ends |

The earlier releases' targets (`make final`, `eco`, `grade` and their sign-off and hand-off targets) are listed in the release history.

`make ci` runs what continuous integration runs (`.ci/run` calls it). Four lanes run side by side: the quick sign-off groups (lock, design, bench, mutants, coverage), a chain of synthesis and layout through scan stitching with its equivalence proof, early sign-off, layout, scan, reset and proof checks, the quick groups of ECO 1 and the grade, and revision B's quick groups with its IDCODE checks. On a clean checkout of 04c3409 it took 21.8 minutes. The release history lists every lane's contents and the earlier times.

`make signoff` signs off release 1.4. It builds release 1.1 and ECO 1 (whose final DEF gives the pins), then revision B, runs the whole sign-off of the 900 MHz bin (`signoff_900_b`) and of the 800 MHz bin (`signoff_b`), and then the project's own checks on the layout (`revb_checks`). It fails unless each report's verdict is PASS. `SIGNOFF_FLAGS` passes `--record` or `--release` to the sign-off runs. The own checks are:

* utilization, keep-out, pin sides, layers, SLVT share and chains (`check_layout_final`, with its faults),
* the SRAM clock lead (`check_sram_lead`, with its faults and inputs it cannot run on),
* the scan shift simulation of the routed netlist (`scan_shift`),
* the four-state reset simulation of the RTL and the routed netlist (`reset_x`),
* the spare cells (`check_spares`, with five planted faults) and the revision field (`check_revision`, with its fault).

`make handoff`, `handoff_checks` and `handoff_faults` build the views that chip integration and the test team take (the merged GDS, a LEF abstract, Liberty models, netlists, SPEF, constraints and the scan chain file), check each against the layout or sign-off, and show each check failing on a planted fault. [Hand-off views of tss](scripts/handoff/README.rst) describes the views and their conditions of use.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and only its SIGNOFF PASS is a sign-off. Release 1.4 is configured in `signoff/tss_900_b.toml` and `signoff/tss_b.toml`, which include the locked limits `signoff/tss_900.limits.toml` and `signoff/tss.limits.toml`. The rehearsal's `signoff/tss_b_rehearsal.toml` takes the 900 MHz limits and is never released, and the earlier releases' configurations are listed in the release history. Synthesis, layout, simulation and equivalence run on the tools described, with their versions, in [Tools](tools/README.rst). OpenROAD, KLayout, Verilator, SymbiYosys, Rumur and the ASAP7 platform of the installed flow do the rest.

## Documents

* [Release history](runs/releases.rst): each release's commit, changes, sign-off runs, records, measured figures and open items, how to rebuild and sign it off again, and the CI times.
* [Runs](runs/README.rst): the table of runs and the records of those that decided something.
* Under `doc/`: the [specification](doc/specification.rst), the [interface](doc/interface.rst), the [integration notes](doc/integration.rst) (placement, pins, clocks, resets, port budgets, supply and IR drop), the [scan chains and memory BIST](doc/test.rst) for the SoC test team, the [testbench](doc/testbench.rst), the [ordering models](doc/ordering.rst) and the [design review](doc/design_review.rst).
