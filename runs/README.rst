Runs
====

Each row is one run of the flow from a clean build of the named commit.
Placed runs are timed by the flow at the slow corner (SS, 0.63 V, 100 C) with
the ``func`` constraints (5% derates, 10% on the macros, 40 ps setup and 8 ps
hold uncertainty) and ideal clocks. Routed runs give sign-off's figures: the
worst setup slack over the four modes at SS, the worst hold slack over the
modes at FF, and sign-off's total of failing setup slack. Overflow is the
global router's, DRC the router's violations and then the kit's deck. Area is
OpenROAD's design area (standard cells, taps and macros, no fill) at the last
stage reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - entries
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - trial-32
     - dd8c095 (see note)
     - 32
     - scan stitch
     - -485.4
     - -13,171.8
     - -6.6
     -
     -
     - 15,486
   * - trial-48
     - b71c4b0
     - 48
     - scan stitch
     - +14.5
     - 0
     - -5.2
     -
     -
     - 16,274
   * - ci-cc46560
     - cc46560
     - 48
     - scan stitch
     - +1.4
     - 0
     - -4.5
     -
     -
     - 16,292
   * - run2
     - 29bb381 (see note)
     - 48
     - GDS, whole sign-off
     - +5.6
     - 0
     - +9.3
     - 0
     - 0, 0
     - 16,420
   * - run5
     - 97eaed9
     - 48
     - GDS, SIGNOFF PASS
     - +171.7
     - 0
     - +10.0
     - 0
     - 0, 0
     - 16,267
   * - run7
     - 348de0b
     - 48
     - GDS, whole sign-off (record only failed)
     - +140.1
     - 0
     - +9.9
     - 0
     - 0, 0
     - 16,273
   * - run8
     - acb9146
     - 48
     - GDS, SIGNOFF PASS with ``--record``
     - +97.2
     - 0
     - +13.0
     - 0
     - 0, 0
     - 16,265
   * - run10
     - db236c5
     - 48
     - GDS, SIGNOFF PASS with ``--record``
     - +138.1
     - 0
     - +13.5
     - 0
     - 0, 0
     - 16,264
   * - eco1-trial
     - 57a09d0 (see note)
     - 48
     - ECO 1 on run10, ``--only lock,design,logic,timing,layout``
     - +138.1
     - 0
     - +13.5
     - 
     - 0, not run
     - 16,279
   * - run12
     - 95ae187
     - 48
     - ECO 1 on run10, SIGNOFF PASS with ``--record``
     - +138.1
     - 0
     - +13.5
     - 
     - 0, 0
     - 16,279
   * - run13
     - ad876e3
     - 48
     - ECO 1, release run
     - +138.1
     - 0
     - +13.5
     - 
     - 0, 0
     - 16,279
   * - g900-trial
     - b682aad
     - 48
     - release 1.2 timed at 1.111 ns, ``--only timing``
     - -0.9
     - -0.9
     - +13.5
     -
     - not run
     - 16,279
   * - grade-a
     - fcaaf19
     - 48
     - 900 MHz grade, GDS, ``--only slack``
     - +100.4
     - 0
     - +7.0
     - 
     - not run
     - 16,399
   * - grade-b
     - f63ce01
     - 48
     - 900 MHz grade, GDS, ``--only slack``
     - +82.5
     - 0
     - +15.5
     - 
     - not run
     - 16,454
   * - run14
     - 482623d
     - 48
     - 900 MHz grade (grade-c), stopped: frozen pins
     -
     -
     -
     - 
     - not run
     - 16,471
   * - run15
     - 0c4d7a6
     - 48
     - 900 MHz grade (grade-d), SIGNOFF FAIL: one port without buffer
     - +114.0
     - 0
     - +15.3
     - 
     - 0, 0
     - 16,424
   * - run16
     - 9253f17
     - 48
     - 900 MHz grade (grade-e), SIGNOFF PASS with ``--record``
     - +130.9
     - 0
     - +15.3
     - 
     - 0, 0
     - 16,426
   * - run17
     - c0b89b2
     - 48
     - 900 MHz grade (grade-e), release run
     - +130.9
     - 0
     - +15.3
     - 
     - 0, 0
     - 16,426
   * - revb-a
     - 2fdc554
     - 48
     - revision B, spares, GDS, flow figures
     - +119.8
     - 0
     - +16.9
     - 
     - 0
     - 16,567
   * - revb-b
     - 11dcf12
     - 48
     - revision B, missed hold ends only, GDS, ``--only slack``
     - +117.0
     - 0
     - +14.3
     - 
     - 0
     - 16,483
   * - run18
     - 8bab0f5
     - 48
     - revision B (revb-b), ``tss_900_b``, SIGNOFF PASS with ``--record``
     - +117.0
     - 0
     - +14.3
     - 
     - 0, 0
     - 16,483
   * - run19
     - 8d48e34
     - 48
     - revision B (revb-b), ``tss_b``, SIGNOFF PASS with ``--record``
     - +256.0
     - 0
     - +14.3
     - 
     - 0, 0
     - 16,483
   * - run20
     - 7f02bc1
     - 48
     - revision B, ``tss_900_b``, release run in ``make signoff``
     - +117.0
     - 0
     - +14.3
     - 
     - 0, 0
     - 16,483
   * - run21
     - 7f02bc1
     - 48
     - revision B, ``tss_b``, release run in ``make signoff``
     - +256.0
     - 0
     - +14.3
     - 
     - 0, 0
     - 16,483
   * - revb1
     - bfc3348
     - 48
     - revision B1, ECO 2 edit stages on revb-b's final DEF, GDS, flow figures
     - +78.1
     - 0
     - +15.0
     - 
     - 0
     - 16,483
   * - run22
     - 829bbfe
     - 48
     - revision B1 (revb1), ``tss_900_b1``, SIGNOFF PASS with ``--record``
     - +87.1
     - 0
     - +14.0
     - 
     - 0, 0
     - 16,483
   * - run23
     - 0dffcb5
     - 48
     - revision B1 (revb1), ``tss_b1``, SIGNOFF PASS with ``--record``
     - +226.1
     - 0
     - +14.0
     - 
     - 0, 0
     - 16,483
   * - run24
     - 07611ab
     - 48
     - revision B1, ``tss_900_b1``, release run in ``make signoff``
     - +87.1
     - 0
     - +14.0
     - 
     - 0, 0
     - 16,483
   * - run25
     - 07611ab
     - 48
     - revision B1, ``tss_b1``, release run in ``make signoff``
     - +226.1
     - 0
     - +14.0
     - 
     - 0, 0
     - 16,483
   * - w-try1
     - working tree of 1203f07
     - 48
     - derivative W's first floorplan on revision B1's netlist, global route, flow figures
     - +108.4
     - 0
     - +15.0
     - 0
     - 
     - 16,419
   * - w-try2
     - working tree of 1203f07
     - 48
     - derivative W, TAP and BIST held north-west, revision B1's netlist, GDS, flow figures
     - +110.2
     - 0
     - +15.0
     - 0
     - 0
     - 16,391
   * - w-a
     - working tree of 1203f07, rebuilt equal at 766738b
     - 48
     - derivative W (``make w``), GDS, flow figures
     - +94.9
     - 0
     - +15.1
     - 0
     - 0
     - 16,440
   * - w900-try
     - working tree of 1203f07
     - 48
     - w-a, ``tss_900_w``, sign-off's layout and timing groups alone
     - +92.8
     - 0
     - +14.2
     - 
     - 
     - 16,440
   * - run26
     - 766738b
     - 48
     - derivative W (w-a), ``tss_900_w``, SIGNOFF PASS with ``--record``
     - +92.8
     - 0
     - +14.2
     - 
     - 0, 0
     - 16,440
   * - run27
     - b820188
     - 48
     - derivative W (w-a), ``tss_w``, SIGNOFF PASS with ``--record``
     - +231.8
     - 0
     - +14.2
     - 
     - 0, 0
     - 16,440
   * - run28
     - 6b75379
     - 48
     - derivative W, ``tss_900_w``, release run in ``make signoff`` (own checks could not run)
     - +92.8
     - 0
     - +14.2
     - 
     - 0, 0
     - 16,440
   * - run29
     - 6b75379
     - 48
     - derivative W, ``tss_w``, release run in ``make signoff`` (own checks could not run)
     - +231.8
     - 0
     - +14.2
     - 
     - 0, 0
     - 16,440
   * - run30
     - 298d96b
     - 48
     - derivative W, ``tss_900_w``, release run in ``make signoff``
     - +92.8
     - 0
     - +14.2
     - 
     - 0, 0
     - 16,440
   * - run31
     - 298d96b
     - 48
     - derivative W, ``tss_w``, release run in ``make signoff``
     - +231.8
     - 0
     - +14.2
     - 
     - 0, 0
     - 16,440
   * - b1-ir
     - 6b75379
     - 48
     - revision B1, ``tss_900_b1``, power and IR-drop groups alone, on release 1.5's own feed points
     - 
     - 
     - 
     - 
     - 
     - 16,483
   * - c-a
     - working tree of 230e683, rebuilt equal at e87d6ee
     - 48
     - revision C (``make revc``), GDS, flow figures
     - +118.2
     - 0
     - +15.0
     - 4
     - 0
     - 16,469
   * - w2-a
     - working tree of 230e683, rebuilt equal at e87d6ee
     - 48
     - derivative W at version 2 (``make w``), GDS, flow figures
     - +119.8
     - 0
     - +15.1
     - 0
     - 0
     - 16,373
   * - w2-900-layout
     - working tree of 230e683
     - 48
     - w2-a, ``tss_900_w``, sign-off's layout and timing groups alone
     - +113.7
     - 0
     - +13.0
     - 
     - 0, 0
     - 16,373
   * - run32
     - e87d6ee
     - 48
     - revision C (c-a), ``tss_900_c`` with ``--record``, stopped after its design group failed (15 bench runs)
     - 
     - 
     - 
     - 
     - 
     - 
   * - run33
     - d7f5759
     - 48
     - revision C (c-a), ``tss_900_c``, SIGNOFF PASS with ``--record``
     - +108.7
     - 0
     - +14.8
     - 
     - 0, 0
     - 16,469
   * - run34
     - d7f5759
     - 48
     - revision C (c-a), ``tss_c``, SIGNOFF PASS with ``--record``
     - +247.7
     - 0
     - +14.8
     - 
     - 0, 0
     - 16,469
   * - run35
     - d7f5759
     - 48
     - derivative W (w2-a), ``tss_900_w``, SIGNOFF PASS with ``--record``
     - +113.7
     - 0
     - +13.0
     - 
     - 0, 0
     - 16,373
   * - run36
     - d7f5759
     - 48
     - derivative W (w2-a), ``tss_w``, SIGNOFF PASS with ``--record``
     - +252.7
     - 0
     - +13.0
     - 
     - 0, 0
     - 16,373
   * - run37
     - 516d6d1
     - 48
     - revision C, ``tss_900_c``, release run in ``make signoff``
     - +108.7
     - 0
     - +14.8
     - 
     - 0, 0
     - 16,469
   * - run38
     - 516d6d1
     - 48
     - revision C, ``tss_c``, release run in ``make signoff``
     - +247.7
     - 0
     - +14.8
     - 
     - 0, 0
     - 16,469
   * - run39
     - 516d6d1
     - 48
     - derivative W, ``tss_900_w``, release run in ``make signoff``, which was stopped after it
     - +113.7
     - 0
     - +13.0
     - 
     - 0, 0
     - 16,373

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - run
     - synthesized cells
     - registers
     - placed cells (no taps)
     - scan flops
     - utilization before growth
   * - trial-32
     - 31,968
     - 8,719
     - 34,506
     - 8,654
     - 51.8%
   * - trial-48
     - 37,588
     - 9,608
     - 39,895
     - 9,543
     - 50.1%
   * - ci-cc46560
     - 37,554
     - 9,617
     - 40,082
     - 9,552
     - 50.2%

run2 ran on the layout of 29bb381 with the testbench changes of f777a9e
already in the working tree; its sign-off record is in ``first_routed.rst``.
Its global route left 19 gcell edges over the 0.25 layer adjustment, all with
free tracks, so no real overflow. run5 is the flow of 97eaed9 (16 such edges)
and the first whole sign-off to pass; ``runs/signoff.csv`` holds its figures
for the record check, and ``routed_run5.png`` is its picture.

trial-32 ran on the working tree a few minutes before commit dd8c095, while
the datapath units were still being committed, so it cannot be repeated
exactly from a commit. trial-48 is the CI flow on a clean checkout of
b71c4b0. ci-cc46560 is the CI flow on a clean checkout of cc46560, after
the ordering fixes; it lost 13 ps of margin on ``u_addr_gen.pitch_triple_q``
(the registered ``3 * PITCH``), which those fixes did not touch.

run7 and run8 are on the frozen 162.00 x 202.50 um outline, with the RTL
changes of DR-28 to DR-32. run8 is a clean checkout of acb9146 with the
chain order by clock leaf and the SRAM clock padding; its global route left
3 gcell edges over the adjustment, all with free tracks. ``runs/signoff.csv``
now holds run8's figures, and ``routed_run8.png`` is its picture. run9 is the
release run on run8's layout.

run10 is a clean checkout of db236c5, the SRAM clock lead fix, with the same
netlist and placement as run8 up to the clock tree. Its global route left 2
gcell edges over the adjustment. ``runs/signoff.csv`` now holds run10's
figures, and ``routed_run10.png`` is its picture. run11 is the release run on
run10's layout. The trial layouts of the fix (lead-1 to lead-4) were judged
with ``--only slack,electrical`` and are recorded in ``sram_lead.rst``.

eco1-trial, run12 and run13 judge ECO 1 (release 1.2), made by ``make eco``
on run10's final DEF, which ``make final`` rebuilt unchanged. The ECO has no
global route of its own, since only its six changed nets were routed. The
ECO rows' area is the design area of the final DEF, and run10's final DEF
reads the same 16,279 um2 by the same report. eco1-trial ran on the working
tree of 57a09d0 with the ECO's sign-off configuration before its frozen
exceptions and goals were written, and failed only the frozen check, which
named the cells that are now excepted. run12 is ``make signoff_eco`` with
``--record`` on a clean checkout of 95ae187, and run13 the release run on
that layout, with run12's record committed. ``eco1.rst`` is their record.

The rows from g900-trial on belong to the 900 MHz grade, timed at 1.111 ns
with the grade's constraints, so their slack is against the grade's period.
g900-trial is release 1.2's layout itself. grade-a and grade-b were judged
by sign-off's slack check alone, and their area is the flow's design area.
Each grade layout was built with ``make GRADE=tss_900 final`` at eight
threads, and run14 was stopped once its frozen check had failed. run16 is
the grade's whole sign-off with ``--record``, and run17 the release run on
the same layout at c0b89b2, with run16's record committed.

The rows from revb-a on belong to revision B, timed at 1.111 ns in the
900 MHz bin unless the row names ``tss_b``, whose slack is against 1.25 ns.
revb-a's figures are the flow's final report, and revb-b's sign-off's slack
group. run18 and run19 are the whole sign-off of the one layout in each bin
with ``--record``, and run20 and run21 the release runs of one ``make signoff`` on a clean
clone of 7f02bc1, with run18's and run19's records committed.

revb1 is revision B1, built by ``make revb1`` on revb-b's final DEF, with
the flow's timing of the edit stage at 1,111 ps. Its area is revision B's,
since no cell was added, and its 89 rerouted nets were routed alone. run22
and run23 are the whole sign-off of that layout in each bin with
``--record``, and run24 and run25 the release runs of one ``make signoff`` on
a clean clone of 07611ab, with run22's and run23's records committed.

w-try1, w-try2 and w-a are derivative W's layouts, timed by the flow at
1,111 ps. w-try1 and w-try2 placed and routed revision B1's synthesized
netlist on the derivative's floorplan while its own sources were being
patched, and w-a is ``make w``, whose final DEF the rebuild inside run26
gave again byte for byte. w900-try ran sign-off's layout and timing groups
on w-a, and run26 and run27 are the whole sign-off of that layout in each
bin with ``--record``. run28 to run31 are the release runs of two ``make
signoff`` on clean clones, the first (6b75379) stopped in the own checks by
a fault that could not run, the second (298d96b) passed. b1-ir judged release 1.5's layout again in its power
and IR-drop groups alone, to show it still fed by its own bumps' file (1.16%
on VDD, as in run22).

The records of the runs that decided something:

* Trial placement (trial-32 and trial-48).
* First routed layout and whole sign-off (run1, run2, run4 and run5), in ``first_routed.rst``.
* RTL freeze, with the routed areas for the outline, in ``rtl_freeze.rst``.
* Closure on the frozen outline and the release runs (run6 to run9), in ``closure.rst``.
* Flow timing against sign-off timing, in ``correlation.rst``.
* SRAM clock lead at the earliest register, the trials and the release runs (run10 and run11), in ``sram_lead.rst``.
* ECO 1, its trial, sign-off and release runs (eco1-trial, run12 and run13), in ``eco1.rst``.
* The 900 MHz grade's trial on release 1.2's layout (g900-trial), in ``tss_900_trial.rst``.
* The 900 MHz grade's layouts, sign-off and release runs (grade-a, grade-b, run14 to run17), in ``tss_900.rst``.
* Revision B's layouts, spare cells, sign-off in both bins, rehearsal and release runs (revb-a, revb-b, run18 to run21), in ``revb.rst``.
* ECO 2 on revision B's spares, its edit stages, timing forms and sign-off and release runs in both bins (revb1, run22 to run25), in ``eco2.rst``.
* Derivative W's floorplan, layouts, sign-off in both bins and release runs (w-try1 to w-a, w900-try, run26 to run31), in ``tss_w.rst``.
* Release 1.7's scheduler faults, bench changes, the layouts of revision C and of W at version 2, and their sign-off runs (c-a, w2-a, w2-900-layout, run32 to run39), in ``release_1_7.rst``.
* Revision B's hand-off views in the 900 MHz bin, in ``revb_handoff.rst``.

The release history, in ``releases.rst``, gives each release's commit, runs,
records, rebuild and sign-off targets and open items.
