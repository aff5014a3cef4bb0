Release history
===============

Each release of Asabra-TSS is one commit, judged by the release runs of its
sign-off configurations, and every earlier release still rebuilds from main
byte for byte under a target of its own. The newest release comes first. Run names are those of the runs table (`Runs <README.rst>`__), and
each configuration's recorded figures stand in ``runs/signoff.csv`` under its
name.

Release 1.6: derivative W
-------------------------

Release 1.6 is derivative W: release 1.5's function (revision B with ECO 2)
laid out anew for a second SoC, whose shader core abuts the block from the
north and whose fabric lies to the south. It is a new full-layer layout and a
part of its own, with IDCODE 32'h1A5B_1001 (part number 16'hA5B1, version
1), in a landscape outline of 203.04 x 161.46 um with the keep-out at the
south-east corner. It is judged by ``tss_900_w`` and ``tss_w``. Release 1.5
stays the phone part, unchanged and rebuilt byte for byte. The
specification's section Derivative W gives the outline, edges, floorplan and
identity, and the record is `Derivative W <tss_w.rst>`__.

.. image:: routed_w_small.png
   :width: 300px
   :alt: routed layout of derivative W

* ``make w_src`` copies ECO 2's patched sources into ``build/w/src/`` and
  applies ``derivative/part.patch``, which sets IDCODE bits [27:12] from
  ``TSS_PART_NUMBER``. ``rtl/`` and ``tb/`` are as released.
* ``make w`` builds the layout in ``build/w/flow/`` with the settings
  ``grade/w.mk`` and the floorplan script ``flow/floorplan_w.tcl``. The other
  stage scripts are shared, and with no setting they do what they did for
  the phone part (releases 1.1 to 1.5 rebuilt byte for byte with them).
* The derivative's feed points are its own, ``signoff/power_sources_w.toml``,
  written from its final DEF and compared with it by ``make power_sources``
  (DR-53).
* ``make w_checks`` runs the project's own checks on the layout, each with
  its planted faults, and ``make w_handoff`` builds and checks both bins'
  hand-off views, whose abstract opens the south-east corner.
* ``make signoff`` now signs off release 1.6 (``signoff_900_w`` and
  ``signoff_w_800``, then ``w_checks``). Release 1.5 keeps ``make
  signoff_1_5``.
* The GDS is written without time stamps, so two streams of one DEF give
  the same bytes (``make gds_repeat``). Every earlier release's GDS streamed
  from main now carries zero dates, and its shapes are those of the GDS that
  its sign-off judged.

.. csv-table:: Release 1.6's sign-off runs
   :header: "run", "configuration", "flags", "commit", "verdict", "setup at SS", "hold at FF"

   "run26", "``tss_900_w``", "``--record``", "766738b", "SIGNOFF PASS, 28 checks", "+92.8 ps", "+14.2 ps"
   "run27", "``tss_w``", "``--record``", "b820188", "SIGNOFF PASS, 28 checks", "+231.8 ps", "+14.2 ps"
   "run28", "``tss_900_w``", "``--release``", "6b75379", "SIGNOFF PASS, 29 checks, record 19 of 19; the own checks after it could not run", "+92.8 ps", "+14.2 ps"
   "run29", "``tss_w``", "``--release``", "6b75379", "SIGNOFF PASS, 29 checks, record 19 of 19; the own checks after it could not run", "+231.8 ps", "+14.2 ps"
   "run30", "``tss_900_w``", "``--release``", "298d96b", "SIGNOFF PASS, 29 checks, record 19 of 19", "+92.8 ps", "+14.2 ps"
   "run31", "``tss_w``", "``--release``", "298d96b", "SIGNOFF PASS, 29 checks, record 19 of 19", "+231.8 ps", "+14.2 ps"

run28 and run29 came from one ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` on a clean clone of 6b75379, the commit that holds run26's and
run27's rows, with an empty HOME. It built derivative W from synthesis in
3.6 minutes with the final DEF and GDS of w-a, found the feed points equal
to the committed file, and signed off both bins with ``--release``, each
matching all 19 recorded figures. The own checks then failed: the IDCODE
check's planted fault read release 1.5's routed netlist, which ``make
signoff`` does not build, so it could not run, and ``make signoff`` exited 2
after 95.6 minutes. The fault now reads release 1.5's synthesized netlist
(e1043b5), which fails the bench for the same value. run30 and run31 came
from the same command on a clean clone of 298d96b: the layout was built
again byte for byte, both bins passed with ``--release`` (run30 in 48.3
minutes beside a CI trial, run31 in 52.0 minutes), ``make w_checks``
passed, and the whole ``make signoff`` took 111.9 minutes and exited 0.
Release 1.6 is commit 298d96b; the commits after it change records and
documents alone.

Release 1.6's measured figures are run26's for the 900 MHz bin and run27's
for the 800 MHz bin, and ``make w_checks``'s, on the layout in
``build/w/flow/`` (final DEF md5 73346319600886492f6439b0d36140e4, GDS md5
3fbdf84464f769cb710c125f7ef6546e). The README's table gives them against
their targets.

``make w_handoff`` built both bins' hand-off views from the one layout, each
from its bin's record run: run26's into ``build/w/handoff_900/`` at 1,111
ps and run27's into ``build/w/handoff_800/`` at 1,250 ps. Each set passed
all 102 of its checks, with every timing model within 1.3 ps of sign-off on
its paths, and caught each of its ten planted faults, the abstract opened at
the phone part's corner among them.

Open items of release 1.6:

* The derivative's synthesized netlist has 453 fewer cells than release
  1.5's from the same RTL, and it missed its own estimate by 163 ps against
  92 ps. The cause was not traced, nor that of its 109 more hold cells.
* The floorplan was judged on revision B1's netlist until the derivative's
  own sources existed, and the channels' track use is that of the global
  route's guides.
* The project's proofs read the TAP as a black box, so the part number
  reaches the bench, the gate-level runs and equivalence but no proof.
* No test pattern set was made for the derivative's chain order; the
  chain file is in its hand-off views.

Release 1.5: revision B1
------------------------

Release 1.5 is revision B1: ECO 2, which makes the AXI cache attribute
CONFIG register 4 (AXI_CACHE), made on revision B's final layout with its
spare cells and metal alone. Both bins keep revision B's base masks, and the
change needs 12 new masks, M2 to M7 and V1 to V6. It is judged by
``tss_900_b1`` and ``tss_b1``. The specification's section ECO 2: revision B1
gives the register and the edit step, and the record is `ECO 2: AXI_CACHE on
revision B's spares <eco2.rst>`__.

.. image:: routed_revb1_small.png
   :width: 240px
   :alt: routed layout of revision B1, the used spares in green

* The RTL, reference model and bench changes are patches in ``eco/eco2/``,
  applied by ``make eco2_src`` to a copy of revision B's sources in
  ``build/eco2/src/``. ``rtl/`` is as released, and ``tb/`` changed only by
  the table run's victim-order case, which every release's bench runs and
  which catches the grade's and revision B's sign-off mutants 22 and 24.
* ``make revb1`` builds the layout in ``build/revb1/flow/`` by the edit
  stages of ``eco/eco2.mk`` from revision B's final DEF. The patch
  (``eco/eco2/patch.txt``) is 38 gates, 4 flops and 8 port buffers on 50
  spares. No cell was added, removed, resized or moved, and 89 nets were
  rerouted, 87 of them routed alone with every other net held.
* ``make revb1_checks`` runs the project's own checks on the layout, the
  spare check with the used list among them. ``make eco2_edit_fault`` shows a
  planted patch that needs 30 spare flops near the decoder stopping the step.
* ``make signoff`` now signs off release 1.5 (``signoff_900_b1`` and
  ``signoff_b1``, then ``revb1_checks``). Release 1.4 keeps ``make
  signoff_1_4``.

.. csv-table:: Release 1.5's sign-off runs
   :header: "run", "configuration", "flags", "commit", "verdict", "setup at SS", "hold at FF"

   "run22", "``tss_900_b1``", "``--record``", "829bbfe", "SIGNOFF PASS, 29 checks", "+87.1 ps", "+14.0 ps"
   "run23", "``tss_b1``", "``--record``", "0dffcb5", "SIGNOFF PASS, 29 checks", "+226.1 ps", "+14.0 ps"
   "run24", "``tss_900_b1``", "``--release``", "07611ab", "SIGNOFF PASS, 30 checks, record 19 of 19", "+87.1 ps", "+14.0 ps"
   "run25", "``tss_b1``", "``--release``", "07611ab", "SIGNOFF PASS, 30 checks, record 19 of 19", "+226.1 ps", "+14.0 ps"

run24 and run25 came from one ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` on a clean clone of 07611ab, the commit that holds run22's and
run23's rows, with an empty HOME. It built releases 1.1 and 1.2, revision B
and revision B1 in about 10 minutes, with every final DEF equal to the
released one (revision B1's md5 4f7932ca...), signed off both bins with
``--release`` (run24 in 50.3 minutes beside a CI trial, run25 in 42.2
minutes) and then ran the project's own checks, which passed. The whole
``make signoff`` took 108.1 minutes and exited 0. Release 1.5 is commit
07611ab; the commits after it change records and documents alone.

Release 1.5's measured figures are run22's for the 900 MHz bin and run23's
for the 800 MHz bin, and ``make revb1_checks``'s, on the layout in
``build/revb1/flow/`` (final DEF md5 4f7932ca...). The README's table gives
them against their targets. Where they differ from release 1.4's, the reason
is the patch: setup is 29.9 ps lower in both bins, on a path through the new
refusal term, hold is 0.3 ps lower on a path that no spare touches, and two
more of sign-off's mutants are caught, by the victim-order case.

``make revb1_handoff`` builds both bins' hand-off views from the one layout,
each from its bin's record run: run22's into ``build/revb1/handoff_900/`` at
1,111 ps and run23's into ``build/revb1/handoff_800/`` at 1,250 ps. Each set passed all 102 of its
checks, with every timing model within 1.2 ps of sign-off on its paths, and
caught each of its nine planted faults.

Open items of release 1.5:

* The assignment of patch cells to spares weighs distance alone. Timing
  enters through the patch's ``near`` lines and the edit's timing stage,
  which is read and does not stop the step.
* The edit's comparison stage is a random and directed simulation, and the
  proof of the edited netlist is sign-off's equivalence check.
* Around the decoder the patch took most of the clusters' NAND2, NOR2 and
  buffers, so the control logic's nearest unused NAND2 or NOR2 lies up to
  37.6 um away and the nearest buffer up to 47.9 um.
* No test pattern set was made for the four spare flops that now capture
  AXI_CACHE.
* The GDS of two builds of one final DEF differ in their md5 sums, so the
  releases are compared by their final DEFs.

Release 1.4: revision B
-----------------------

Release 1.4 is commit 7f02bc1, the commit that its release runs judged. The
commits after it change documents and records, add one planted fault to the
hand-off checks, make ``make rehearsal`` build revision B first, and add
release 1.5's set-up (70fdf3f), which leaves revision B's sources and settings
as released.

Releases 1.2 and 1.3 are two layouts of one function, and neither holds a
spare cell, so a fix after tape-out needed new base layers, as ECO 1 did.
Revision B is one base layout for both bins. It is the 900 MHz grade's RTL and
settings, closed at 1,111 ps, with spare cells and a metal-programmable
version field in the IDCODE. It drops into release 1.2's socket (same ports,
pin boxes, layers and order, and outline), and its function is release 1.3's,
except that its IDCODE reads 32'h1A5B_0001. The specification's section
Revision B gives the spare plan with its sizes, the revision cells and the
binning. The records are `Revision B: one base for both bins, closure and
sign-off <revb.rst>`__ and `Revision B's hand-off views in the 900 MHz bin
<revb_handoff.rst>`__.

* ``make revb`` builds it in ``build/revb/`` from one settings file,
  ``grade/revb.mk``, which takes the grade's settings, adds the define
  ``TSS_REVB`` and runs the spare stage (``flow/spares.tcl``) between global
  placement and scan stitching. Without those settings, ``make final``,
  ``make eco`` and ``make grade`` rebuild releases 1.1, 1.2 and 1.3 byte for
  byte.
* The spare stage places 80 clusters of twelve RVT cells (two INVx1, two
  NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x2, BUFx2, a tie of each kind and an
  SDFHx1), denser over the control logic. Two ``tck`` flops with asynchronous
  set and reset and an inverter sit at the TAP. That is 965 cells, 107.0 um2
  and 0.35% of the core, and every control cell lies within 13.9 um of a spare
  of each kind. Spare gates and ties are ``dont_touch``, while the 80 spare
  flops are free, clocked by ``clk`` and on the chains. The stage stops above
  118 um2.
* The IDCODE's version field comes from four pairs of tie cells at the TAP
  (``rtl/tss_revision.sv``), kept by synthesis and layout. ``make
  check_revision`` shows the field fed by them on the routed netlist and fails
  on a netlist with the field folded. The bench expects the IDCODE that the
  design description sets (``TSS_IDCODE``, 32'h0A5B_0001 by default), and
  ``make revb_bench_fault`` shows revision B failing the bench with the old
  value.
* Hold repair mends only the ends under the 15 ps margin
  (``HOLD_MISSED_ONLY``). The grade's 359 hold cells on "enable loops" were
  scan links between bits of one register, padded by the routed repair.
  Revision B has 1,041 hold cells against the grade's 2,027.
* ``signoff/tss_900_b.toml`` includes the locked
  ``signoff/tss_900.limits.toml``, and ``signoff/tss_b.toml`` the locked
  ``signoff/tss.limits.toml``. Both judge the same layout files, each with its
  bin's core period in its modes' ``vars``, its macro powers from its limits,
  its own design description and the grade's frozen table from release 1.2's
  final DEF.
* The metal-only rehearsal (``make rehearsal``, ``make signoff_rehearsal``)
  moved the capture pins of version bits 28 and 29 to the opposite tie cells
  and routed the two nets alone. It was judged by
  ``signoff/tss_b_rehearsal.toml`` (version 2, never released), frozen with
  placement, clock tree and base layers kept. Routing, LVS, equivalence, the
  RTL comparison, slack, bench and placement passed with 11 of 11 goals, among
  them 0 cells added, removed, resized or moved. A spare moved by one site
  fails the frozen placement (``make rehearsal_fault``).

.. csv-table:: Release 1.4's sign-off runs
   :header: "run", "configuration", "flags", "commit", "verdict", "setup at SS", "hold at FF"

   "run18", "``tss_900_b``", "``--record``", "8bab0f5", "SIGNOFF PASS, 29 checks", "+117.0 ps", "+14.3 ps"
   "run19", "``tss_b``", "``--record``", "8d48e34", "SIGNOFF PASS, 29 checks", "+256.0 ps", "+14.3 ps"
   "run20", "``tss_900_b``", "``--release``", "7f02bc1", "SIGNOFF PASS, 30 checks, record 19 of 19", "+117.0 ps", "+14.3 ps"
   "run21", "``tss_b``", "``--release``", "7f02bc1", "SIGNOFF PASS, 30 checks, record 19 of 19", "+256.0 ps", "+14.3 ps"

run20 and run21 came from one ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` on a clean clone of 7f02bc1. It rebuilt the layout byte for byte
(final DEF md5 221f7f50..., equal to revb-b's, as the revision B record's
section Release runs gives it), signed off both bins and then ran the
project's own checks, which passed, in 141.5 minutes. ``runs/signoff.csv``
holds run18's figures under ``tss_900_b`` and run19's under ``tss_b``.

``make revb_handoff`` builds the hand-off views of both bins from the one
layout in ``build/revb/flow/``, each from its bin's sign-off run with its core
period written into the constraint set. The views of run18's sign-off in
``build/signoff/tss_900_b/`` go into ``build/revb/handoff_900/`` at 1,111 ps,
and those of run19's in ``build/signoff/tss_b/`` into
``build/revb/handoff_800/`` at 1,250 ps. The two sets are release 1.4's
hand-off, with one GDS, LEF and netlist. All 102 items of each passed and each
of the nine planted faults was caught, with every timing model within 0.5 ps
of sign-off at its inputs, once two checks were mended for revision B. The
ninth fault makes ``cmd_data[43]``, whose worst path sign-off's table does not
hold, 15 ps optimistic.

Release 1.4's measured figures are below. Figures are run18's for the 900 MHz
bin and run19's for the 800 MHz bin, on revision B's layout in
``build/revb/flow/`` (revb-b), unless another source is named. Every other
target of release 1.2's table holds for both bins.

.. csv-table:: Revision B against its targets
   :header: "target", "specification", "900 MHz bin (``tss_900_b``)", "800 MHz bin (``tss_b``)", "source"

   "core clock in ``func``, ``capture``, ``bist``", "1.111 ns with 55.6 ps to spare, 1.25 ns with 62.5 ps aimed at", "setup +117.0 ps at SS", "+256.0 ps at SS", "run18, run19"
   "hold at FF", "met in every mode, +10 ps aimed at", "+14.3 ps", "+14.3 ps", "run18, run19"
   "drop-in replacement", "release 1.2's ports, pins, pin order and outline", "unchanged (frozen check)", "unchanged", "run18, run19"
   "port registers near the mean clock arrival", "within 5% of the period", "9.0 ps", "9.0 ps of 62.5", "run18, run19"
   "static IR drop at peak load, each bin's SRAM powers", "2.4% per rail", "1.16% (7.3 mV)", "1.04% (6.5 mV, VDD)", "run18, run19"
   "power on the workload", "recorded", "29.6 mW at 900 MHz", "26.5 mW at 800 MHz", "run18, run19"
   "throughput, first read, BIST", "one beat per cycle each way, at most 8 cycles, under 20,000 cycles", "1.000 and 1.000, 7, 2,830", "1.000 and 1.000, 7, 2,806", "run18, run19"
   "utilization, spares included", "within one point of 53%, at most 54%", "53.6%, of which spares 107.0 um2 (0.35%)", "same layout", "``make revb_checks``"
   "SLVT share", "at most 25%", "0% (RVT 88.5%, LVT 11.5%)", "same layout", "``make revb_checks``"
   "scan chains, spare flops included", "16 within 2%, with lockups", "16 of 602 to 603 flops, every bit shifted through the routed netlist", "same layout", "``make revb_checks``"
   "SRAM clocks ahead of their input registers", "at least 45 ps at FF", "62.0 to 86.1 ps", "same layout", "``make revb_checks``"
   "four-state reset, ``tdo`` after ``trst_n``", "no control output unknown, ``tdo`` 0", "none, 0 in all 405 samples", "same layout", "``make revb_checks``"
   "spares within reach of the control logic", "about 15 um", "12.7 to 13.9 um to the nearest of each kind", "same layout", "``make check_spares``"
   "IDCODE", "32'h1A5B_0001, version field from the revision cells", "read by the bench, field fed by the revision cells in the routed netlist", "the same", "run18, ``make check_revision``"
   "coverage, mutants, gate-level simulation", "as for the 800 MHz part", "99.83% and 99.48%, 27 of 30 and 17 of 20, 24 of 24", "99.83% and 99.61%, 27 of 30 and 17 of 20", "run18, run19"
   "DRC, LVS", "clean", "0 on 72 of 357 windows, LVS passes", "0 on 72 of 357 windows", "run18, run19"

Open items of release 1.4:

* ``make signoff`` ran end to end once, for release 1.4 (run20, run21). It was
  seen refusing an OPEN verdict only on a written report (``make
  signoff_passed_fault``) and on a real FAIL (run15), not on a real OPEN run,
  because every configuration keeps an empty pending list.
* The spare cells have not been used by a real change. The rehearsal moved two
  pins between existing nets, and a metal-only edit step that maps a changed
  cone onto spare gates comes with the first real change. The spares'
  distances are measured on placement, not as routed wire.
* Revision B has 4,802 LVT cells (11.5%) against the grade's 3,319 (7.9%),
  with half the hold cells. The revision B record's section LVT share traces
  1,085 of the 1,483 more to the clock-tree stage's setup repair, which handed
  fewer placement LVT cells back to RVT than the grade's, since revision B's
  placement started nearer its setup aim. What sets that gap in the
  synthesized netlists was not traced.
* The rehearsal was judged by the groups that a metal change can affect and
  those that measure the goals' figures. Coverage, mutants, gate-level
  simulation, DRC and IR drop were not run on it.
* The hand-off's Liberty check now takes an input's worst path from the flat
  block where sign-off's table holds another start at that endpoint. Only the
  Liberty check and its planted fault were run again on the grade's views
  after that change. The planted fault on such an input
  (``handoff_fault_liberty_hidden``) was run on revision B's views only. It
  stops with an error on views where no input's path lies over 15 ps below
  the table's.

Release 1.3: the 900 MHz grade
------------------------------

Release 1.3 adds the 900 MHz grade (``tss_900``) beside the 800 MHz part, at
commit c0b89b2. The commits after it change only documents, records and the
order of the CI targets. The grade is release 1.2's block closed at a 1,111 ps
core clock for the GPU's higher bin, and it drops into the 800 MHz part's
socket. Its ports, the box, layer and order of every pin, and its outline are
release 1.2's, and the same bench and figures judge it. The 800 MHz part is
unchanged, and ``make final`` and ``make eco`` still rebuild release 1.1's and
release 1.2's final DEFs byte for byte (checked on clean clones at 482623d,
0c4d7a6 and 0b01f56). The specification's section 900 MHz grade gives its
period budget and each path family's fix. The records are `900 MHz trial:
release 1.2 timed at 1.111 ns <tss_900_trial.rst>`__ and `900 MHz grade:
closure and sign-off <tss_900.rst>`__.

.. image:: routed_tss_900_small.png
   :width: 240px
   :alt: routed layout of the 900 MHz grade

* The grade's RTL is release 1.2's (the copies that ``make eco_src`` writes),
  with every change under the define ``TSS_900``. Without the define, each RTL
  file preprocesses to release 1.2's text. The design description
  ``grade/tss_900.json`` sets the define for sign-off's bench, mutants and RTL
  comparison, and ``grade/tss_900.mk`` passes it to synthesis, the
  equivalence reference, the simulator, the reset simulation and the proofs.
* The core period is one variable, ``CORE_PERIOD_PS``
  (``constraints/tss_period.tcl``, 1,250 ps by default), from which the
  ``rst_n`` and crossing bounds follow. The grade sets 1,111 ps through each
  mode's ``vars`` in ``signoff/tss_900.toml`` and through its settings for
  every layout stage.
* Release 1.2's layout timed at 1,111 ps missed by 0.9 ps, with 229 endpoints
  in twenty families under the grade's 55.6 ps margin. Each family was fixed
  at its cause by a restructure that keeps every cycle count. The victim
  pick's four-way compares run side by side, the row product is carry-save,
  the late AXI readies, ``tb_fill_ready`` and ``cmd_valid`` join at the last
  gate of their cones, the credit and occupancy counts are formed ahead and
  selected late, and the AXI valids take the reset from a select cell of
  their own. Each restructure is proved equal to release 1.2's module
  (``make grade_proofs``, ``make grade_row_product``). No stage was added, and
  the restructures cost about 60 um2.
* ``make grade`` builds the grade in ``build/tss_900/`` by the same stage
  scripts, with repair aimed at 80 ps of setup and 15 ps of hold slack, and
  with every pin taken from release 1.2's final DEF. The grade's targets run
  the same recipes with ``GRADE=tss_900``: ``make grade`` (its layout, after
  release 1.2's), ``grade_synth``, ``grade_sim``, ``grade_formal``,
  ``grade_equiv``, ``grade_checks`` and ``grade_handoff``.
* ``signoff/tss_900.toml`` includes the locked
  ``signoff/tss_900.limits.toml``, names the grade's design description, and
  has a frozen table from release 1.2's final DEF that keeps the ports, pins,
  pin order and outline.
* run16 (``signoff run signoff/tss_900.toml --record`` at 9253f17) gave
  **SIGNOFF PASS**, 29 checks, with setup +130.9 ps at SS and hold +15.3 ps at
  FF in every mode. run17 judged the same layout at c0b89b2 with
  ``--release`` and gave **SIGNOFF PASS**, 30 checks, with the record compared
  (19 of 19 figures). ``runs/signoff.csv`` holds run16's figures under
  ``tss_900``. The project's own checks passed on the grade's layout (``make
  grade_checks``).
* ``make grade_handoff`` builds the hand-off views from the grade's layout in
  ``build/tss_900/flow/`` and run16's sign-off in ``build/signoff/tss_900/``,
  into ``build/tss_900/handoff/``, with the grade's period written into the
  constraint set's ``tss_period.tcl``. Those views are the grade's hand-off.
  Every check passed but the input-setup item of the three ``func`` timing
  models, and each of the seven planted faults was caught. That item had
  compared 12 ``cmd_data`` inputs with paths that were not their worst,
  because sign-off's table keeps one path an endpoint. With the check mended,
  all six models pass within 12.2 ps of pessimism in setup, against the 22 ps
  allowed.
* At release 1.3, ``make signoff`` signed off release 1.1, ECO 1 and then the
  grade, which ``make signoff_1_3`` now does. It fails unless each
  configuration's report gives the verdict PASS, since an open item exits 0
  (``make signoff_passed_fault`` shows an OPEN report failing, in CI). It was
  not run end to end for release 1.3.

Figures are run16's, on the grade's layout in ``build/tss_900/flow/``
(grade-e), unless another source is named. Every target of the 800 MHz part
holds for the grade as well, except the core period and the scaled SRAM powers
of peak load.

.. csv-table:: The 900 MHz grade against its targets
   :header: "target", "specification", "measured", "source"

   "core clock in ``func``, ``capture``, ``bist``", "900 MHz (1.111 ns) at SS, with 5% of the period (55.6 ps) to spare", "setup slack +130.9 ps, worst of the three modes", "run16"
   "scan shift, TAP clock", "100 MHz, 50 MHz", "setup slack +240.0 ps in ``shift``, ``tck`` met", "run16"
   "hold at FF", "met in every mode, +10 ps aimed at", "+15.3 ps in every mode", "run16"
   "drop-in replacement", "release 1.2's ports, pins, pin order and outline", "unchanged (frozen check)", "run16"
   "port registers near the mean clock arrival", "within 5% of the period (55.6 ps)", "13.5 ps", "run16"
   "SRAM clocks ahead of their input registers", "at least 45 ps at FF", "61.9 to 86.3 ps", "``make grade_checks``"
   "spill and fill throughput", "at least 1.0 beat per cycle each", "1.000 and 1.000", "run16, bench run workload"
   "command to first AXI read", "at most 8 cycles", "7", "run16, bench run latency"
   "BIST run", "under 20,000 core cycles", "2,830", "run16, bench run bist"
   "utilization", "within one point of 53%", "53.4%", "``make grade_checks``"
   "keep-out, layers", "no cells or M1 to M7 shapes in the north-east keep-out, signals on M1 to M7", "none found, no signal above M7", "``make grade_checks``"
   "scan chains", "16, within 2%, with lockups", "16 of 597 to 598 flops, every bit shifted through the routed netlist", "``make grade_checks``"
   "four-state reset, ``tdo`` after ``trst_n``", "no control output unknown, ``tdo`` 0", "none, 0 in all 405 samples", "``make grade_checks``"
   "SLVT share", "at most 25%", "0% (RVT 92.1%, LVT 7.9%)", "``make grade_checks``"
   "static IR drop at peak load, SRAMs at 900/800 of their figures", "2.4% per rail", "0.97% (6.1 mV)", "run16"
   "power", "recorded", "29.6 mW at 900 MHz on the workload", "run16"
   "DRC, LVS", "clean", "0 on 72 of 357 windows, LVS passes", "run16"
   "coverage, mutants, gate-level simulation", "as for the 800 MHz part", "99.83% and 99.48%, 27 of 30 and 17 of 20, 24 of 24", "run16"
   "area", "within the band, about 340 um2 over release 1.2", "16,426 um2, 147 um2 over release 1.2", "flow, grade record"

Open items of release 1.3:

* Sign-off's mutant check lists two more survivors on the grade, 22 and 24, in
  the restructured victim pick. The locked bench does not see either change of
  the victim order. The grade's register-by-register proof against release
  1.2's pick fails on each (``make grade_mutants``), which covers them, but no
  bench run does.
* Release 1.2's netlist does not pass the grade's equivalence proof (``make
  grade_equiv_fault``), but the checker ends INCONCLUSIVE after its budget of
  1,370 s rather than with a difference, because the carry-save row product
  leaves it no pairing of registers. The row product itself is proved equal to
  release 1.2's at its ports (``make grade_row_product``).
* The grade has 2,027 hold cells against release 1.1's 1,840. They are
  grouped by the paths that they lengthen (``make hold_cells``, in the grade
  record), and 1,104 sit behind input ports, most of them behind
  ``m_axi_rdata`` and ``tb_spill_data``. Revision B's repair of the missed ends
  alone was tried on the grade's placement but not applied to the grade, which
  stays as released.
* The hand-off's timing model sessions now time inputs that share a net one at
  a time, as sign-off does. The grade's and release 1.2's views were not built
  again with it. The grade's models read up to 12.2 ps of setup pessimism once
  the check compared the right paths, and whether inputs that share a net
  explain that remainder was not checked.
* On a clean clone, ``make grade`` stopped at release 1.1's floorplan
  (ODB-0172) until 2e24f56, because the ECO steps passed their build folder on
  to their prerequisites. At c0b89b2 (release 1.3) the grade must therefore be
  built after ``make final eco``.

Release 1.2: ECO 1 on release 1.1
---------------------------------

Release 1.2 is commit ad876e3. It changes one register of release 1.1 as a
functional ECO on its routed layout. The TAP's falling-edge ``tdo`` register
is now cleared by ``trst_n``, so ``tdo`` is 0 from the assertion of
``trst_n``, as the interface requires, where release 1.1 held its last value
until the next falling edge of ``tck``. The specification's section ECOs
explains how an ECO is made and judged here, and the record is `ECO 1: tdo
cleared by trst_n <eco1.rst>`__.

* The RTL and bench changes are patches in ``eco/eco1/``, applied by ``make``
  to a copy, so ``rtl/`` and ``tb/`` are release 1.1's and ``make final``
  still rebuilds its layout with its figures.
* ``make eco`` resynthesizes the patched RTL and matches the changed
  register's fan-in cone against release 1.1's final DEF. It adds three cells
  (the ``DFFASRHQNx1`` flop, its clock inverter and a tie cell), removes one
  (the old ``DFFLQNx1``), and routes only the six changed nets, with every
  other net held. Setup and hold at SS and FF are timed before fill. It runs
  alone on an existing build and saves each step in ``build/eco1/flow/``.
* ``signoff/tss_eco1.toml`` has the same locked limits and its own design
  description of the patched copies (``eco/eco1/design.json``). Its frozen
  table from release 1.1's final DEF keeps ports, pins, pin order, outline,
  placement, clock tree and the layers V7 to M9, with the three changed cells
  excepted. The ECO's goals are 3 cells added, 1 removed, none resized or
  moved, and 6 nets rerouted.
* run12 (``make signoff_eco SIGNOFF_FLAGS=--record`` on a clean checkout of
  95ae187, after ``make final`` rebuilt run10's final DEF byte for byte) gave
  **SIGNOFF PASS**, 29 checks, among them equivalence with the resynthesized
  RTL, the comparison with the patched RTL and the frozen check. run13 judged
  the same layout at ad876e3 with ``signoff run signoff/tss_eco1.toml
  --release`` and gave **SIGNOFF PASS**, 30 checks with the record compared
  (19 of 19 figures), in 32 minutes. ``runs/signoff.csv`` holds run12's
  figures under ``tss_eco1``.
* The reset simulation now requires ``tdo`` to be 0 from the assertion of
  ``trst_n``, and the DR-32 case of the bist run samples ``tdo`` after
  ``trst_n`` with ``tck`` stopped. Both fail on release 1.1's routed netlist
  and pass on the ECO's. The traced order of every scan chain in the ECO's
  routed netlist equals release 1.1's.
* ``make eco_handoff`` builds, checks and plants faults in the hand-off views
  of the ECO's layout in ``build/eco1/flow/`` and its sign-off run in
  ``build/signoff/tss_eco1/``, into ``build/eco1/handoff/``. The views built
  at ad876e3 from run12 are release 1.2's hand-off. Their 101 checks passed,
  and each of the seven planted faults was caught. The widest input-hold gap
  of the Liberty models is 13.7 ps (``cmd_valid`` at SS), against the 25 ps
  allowed.

Figures are run12's, release 1.2 (ECO 1 on a clean rebuild of run10's layout,
checkout of 95ae187), unless another source is named. The project's own checks
ran on that layout with ``make eco_checks`` and passed, and the ECO 1 record gives
run10's figures for release 1.1 beside them. Timing is sign-off's, on
extracted parasitics, at SS (0.63 V, 100 C) for setup and at FF for hold, with
5% derates, 10% on the SRAMs, 40 ps setup and 8 ps hold uncertainty. Paths
through the SRAMs, power and IR drop rest on the SRAMs' typical-only views and
are estimates.

.. csv-table:: The 800 MHz part (release 1.2) against its targets
   :header: "target", "specification", "measured", "source"

   "core clock in ``func``, ``capture``, ``bist``", "800 MHz at SS, with 5% of the period (62 ps) to spare", "setup slack +138.1 ps, worst of the three modes", "run12"
   "scan shift, TAP clock", "100 MHz, 50 MHz", "setup slack +249.4 ps in ``shift``, ``tck`` met", "run12"
   "hold at SS and FF", "met in every mode, at least +10 ps at FF", "+13.5 ps in every mode at FF", "run12"
   "port registers near the mean clock arrival", "within 5% of the period (62.5 ps)", "16 ps", "run12"
   "SRAM clocks ahead of their input registers", "at least 45 ps at FF", "59.3 to 85.3 ps, at FF with sign-off's parasitics", "``make eco_checks`` on run12"
   "spill throughput", "at least 1.0 beat per cycle", "1.000", "run12, bench run workload"
   "fill throughput", "at least 1.0 beat per cycle", "1.000", "run12, bench run workload"
   "command to first AXI read", "at most 8 cycles", "7", "run12, bench run latency"
   "BIST run", "under 20,000 core cycles", "2,806 (upper bound, counted at the TAP)", "run12, bench run bist"
   "outline", "162.00 x 202.50 um, frozen, die area at most 32,805 um2", "162.00 x 202.50 um, 32,805 um2", "run12"
   "utilization", "within one point of 53% on the routed layout", "52.9%", "``make eco_checks`` on run12"
   "keep-out, north-east 24 x 24 um", "no cells, no M1 to M7 shapes", "none found", "``make eco_checks`` on run12"
   "layers", "signals on M1 to M7, M8 and M9 power", "M2 to M7 used, none above", "run12"
   "scan chains", "16, lengths within 2%", "16 chains of 597 to 598 flops, every bit of every chain shifted through the routed netlist, in release 1.1's order", "``make eco_checks`` on run12"
   "no control output unknown after reset", "four-state simulation", "none, on the patched RTL and the routed netlist, and ``tdo`` 0 from the assertion of ``trst_n``", "``make eco_checks`` on run12"
   "SLVT share", "at most 25% of cells", "0% (RVT and LVT only)", "``make eco_checks`` on run12"
   "static IR drop at peak load", "2.4% per rail", "0.80% (5.1 mV)", "run12"
   "DRC, LVS", "clean", "0 violations on 72 of 357 windows, 0 router violations, LVS passes (traced metal, SRAMs as black boxes)", "run12"
   "coverage", "90% of lines and branches", "99.88% and 99.87%", "run12"
   "mutants", "26 of 30, 14 of 20", "29 of 30, 17 of 20, the survivors covered by a bench check and proofs (``make formal``)", "run12"
   "gate-level simulation", "every run on both netlists", "12 runs of the patched bench pass on the resynthesized and routed netlists, from three random starts and all ones", "run12"
   "size", "the full-function design at 48 entries, at most 81,000 placed cells", "40,651 placed cells, 35,059 in the resynthesized netlist, 9,620 registers, 48 entries", "run12"
   "ECO 1 edits", "goals of its configuration: at most 3 cells added, 1 removed, 0 resized or moved, 6 nets rerouted", "3, 1, 0, 0 and 6", "run12"

Open items of release 1.2:

* The ECO's net list is written without DEF escapes, so a later ECO whose
  changed nets have brackets in their names stops at the routing step with a
  missing net until the names are escaped. The routing step's wiring check
  passes nets that are held as special wiring, so held nets without wiring are
  covered only by the step's own count of shapes and by a fresh session's
  check of the spliced DEF.
* The unpatched reset simulation starts ``tck`` low, which the simulator takes
  as a falling edge at time 0, so its check of ``tdo`` after the first falling
  edge cannot see a ``tdo`` register without reset in the RTL. ECO 1's reset
  bench holds ``tck`` high from power-up for that reason.

Release 1.1
-----------

Release 1.1 is commit 52a0767. Its layout is run10, a clean checkout of
db236c5 with ``make signoff SIGNOFF_FLAGS=--record``, which gave **SIGNOFF
PASS** with 28 checks, and its release run is run11 (**SIGNOFF PASS**, 29
checks). Its configuration, ``signoff/tss.toml``, includes the locked
``signoff/tss.limits.toml``, and ``runs/signoff.csv`` holds run10's figures
under ``tss``. The records
are `SRAM clock lead at the earliest register <sram_lead.rst>`__, `Closure on
the frozen outline, with the review fixes <closure.rst>`__ and the runs table.
``make handoff`` builds its hand-off views from the final layout in
``build/flow/`` and its sign-off run in ``build/signoff/tss/``, into
``build/handoff/``. The project's own checks passed on run10.

After release 1.1 the main bench gained the reference model's prefetch check
(0f10600) and, in the limits run, a prefetch of a partly spilled tile. Both
pass on release 1.1's RTL, and release 1.1's configuration runs them too.

Release 1.0 (commit d902d82, layout run8, release run run9) missed the
project's SRAM clock lead check by less than 0.05 ps at one macro, which the
clock-tree stage of release 1.1 mended (SRAM clock lead record).

The RTL was frozen at commit 46e4815 (`RTL freeze <rtl_freeze.rst>`__). It
changed after that for four findings of the review of the later changes,
DR-29 to DR-32 in the table of the Asabra-TSS design review, each first shown
by a failing bench or reset case. DR-28 changed the interface and the bench's tile buffer only.
DR-33 to DR-37 come from the review of the ECO 1 plan.

The planned size was first estimated at 50,000 placed cells. The design at the
top of the accepted entry range places about 40,500, which the specification
now states as the planned size (section Cells, outline and utilization), with
a ceiling of twice that.

Open items of release 1.1:

* The flow's routed timing is meant to come within about 5 ps of sign-off's.
  Most of run8's 25 ps gap came from gates whose inputs share a net, which the
  router's timer takes as switching together and sign-off's does not. The
  final reports now time them one by one, and on run10 the flow read setup
  +135.8 ps and hold +13.9 ps against sign-off's +138.1 and +13.5 ps. Hold is
  0.4 ps on the optimistic side, and about 4.5 ps of extraction difference
  remains on average (`Flow timing against sign-off timing
  <correlation.rst>`__).
* run10 has 1,840 hold cells, against 1,334 in run8. Seven SRAMs now hang on
  the clock port's net with delay stages. A count over the netlists puts the
  new chains of hold cells after registers (52 to 331) and after gates near
  SRAM outputs (0 to 119), but the paths were not timed one by one and the
  cause is not settled (SRAM clock lead record). About half of the hold cells
  sit behind input ports, as the constraints' zero minimum input delay at the
  mean port-register arrival implies.
* Sign-off's mutant check still lists four survivors (14, 90, 91 and 104),
  since it counts bench runs only. The proofs of ``make formal`` show that
  they change no output.
* The reference model checks at every quiet point that a queued PREFETCH of a
  spilled, untracked tile was read in. The check came after release 1.1, whose
  runs used the bench without it. A skipped prefetch is seen only if its tile
  is still spilled and untracked at the next quiet point. The limits run now
  prefetches a partly spilled tile (records 0 to 4) and leaves it alone, so a
  scheduler that skips every head whose spill bits are not all set fails
  there. A fault that skips only other patterns of spilled records, or that
  asks room for the whole tile, still passes, since room is granted freely in
  that case (Asabra-TSS testbench).

Rebuilding and signing off again
--------------------------------

Each release keeps a target of its own on main, which rebuilds its layout byte
for byte and runs its whole sign-off and its own checks.
``SIGNOFF_FLAGS=--release`` compares each run with that release's rows of
``runs/signoff.csv``. The md5 of the final DEF was taken on a clean clone of
2e24f56 for releases 1.1 to 1.3 (``make grade THREADS=4``, 13.6 minutes) and
on a clean clone of 7f02bc1 for release 1.4. On a clean clone of aab977d,
``make final eco grade revb revb1 THREADS=8`` rebuilt all five byte for byte
in 15.0 minutes (the ECO 2 record gives the full sums). On a clean clone of
766738b, which holds derivative W's changes to the shared stage scripts,
``make revb1 THREADS=8`` rebuilt releases 1.1, 1.2, 1.4 and 1.5 in 10.9
minutes and ``make grade THREADS=8`` release 1.3 in 3.9 minutes, every final
DEF byte for byte.

.. csv-table::
   :header: "release", "commit", "rebuild", "final DEF md5", "sign-off", "configuration", "hand-off views"

   "1.6", "298d96b", "``make w``", "73346319...", "``make signoff``", "``signoff/tss_900_w.toml``, ``signoff/tss_w.toml``", "``make w_handoff``"
   "1.5", "07611ab", "``make revb1``", "4f7932ca...", "``make signoff_1_5``", "``signoff/tss_900_b1.toml``, ``signoff/tss_b1.toml``", "``make revb1_handoff``"
   "1.4", "7f02bc1", "``make revb``", "221f7f50...", "``make signoff_1_4``", "``signoff/tss_900_b.toml``, ``signoff/tss_b.toml``", "``make revb_handoff``"
   "1.3", "c0b89b2", "``make grade``", "0d1769f9...", "``make signoff_grade``, then ``make grade_checks``", "``signoff/tss_900.toml``", "``make grade_handoff``"
   "1.2", "ad876e3", "``make eco``", "b799c188...", "``make signoff_eco`` (after ``make final``)", "``signoff/tss_eco1.toml``", "``make eco_handoff``, renewed from the new run"
   "1.1", "52a0767", "``make final``", "6904c46c...", "``make signoff_base``", "``signoff/tss.toml``", "``make handoff``"

``make signoff_1_3`` runs the three earlier sign-offs in turn, as ``make
signoff`` did up to release 1.3. Their benches are the main bench, which now
takes the expected IDCODE from the ``TSS_IDCODE`` define with their value,
32'h0A5B_0001, as the default. The lock now holds the limits alone, so the
bench and ECO 1's patches are no longer locked. A release can also be rebuilt
at its own commit, with ``make final eco`` ahead of ``make grade`` for release
1.3.

The releases before 1.4 were not signed off again from main. Their final DEFs
rebuild byte for byte, but their sign-off runs (run10 to run17) judged older
text of the constraints and the bench, so release 1.2's hand-off check against
run12 fails on the constraint files' checksums from main.

Continuous integration
----------------------

``make ci`` runs what continuous integration runs (``.ci/run`` calls it), in
six lanes side by side:

* the quick sign-off groups (lock, design, bench, mutants, coverage),
* a chain of the rest, which holds synthesis and the layout flow through scan
  stitching, an equivalence proof of the placed netlist against the RTL, the
  early sign-off run on the placed layout, the layout check on that layout and
  on layouts with planted faults (``tests/cases/``), the scan shift simulation
  through every chain of the placed netlist and on a broken chain, the
  four-state reset simulation on the RTL and on the RTL with a reset removed,
  the mutant proofs (``make formal``), the grade's proofs with their planted
  faults (``grade_proofs``, ``grade_row_product``), and the verdict check on
  an OPEN report (``signoff_passed_fault``),
* the lock, design and bench groups of ECO 1's configuration on the patched
  copies (``signoff_eco_quick``) and of the grade's configuration
  (``signoff_grade_quick``), whose bench groups took about six minutes each,
* revision B's lane, with the lock, design and bench groups of both bins
  (``signoff_revb_quick``), its bench failing with the old IDCODE
  (``revb_bench_fault``), and the revision field on its synthesized netlist
  with its folded fault (``check_revision``, ``check_revision_fault``),
* revision B1's lane, with the lock, design and bench groups of both bins
  (``signoff_revb1_quick``), the patched bench failing on revision B's RTL
  (``eco2_bench_fault``) and the edit step's planted patch on a cut of
  revision B's layout (``eco2_edit_fault``),
* derivative W's lane, with the lock, design and bench groups of both bins
  (``signoff_w_quick``), its bench failing on release 1.5's part number
  (``w_bench_fault``), and its synthesis and layout through scan stitching
  with the layout check and its planted faults (``w_check_placed``,
  ``w_check_placed_faults``). The patched copies are made before the lanes
  start.

Every time below is of ``make ci`` on a clean checkout of the named commit.

.. csv-table:: CI run times
   :header: "commit", "CI as it stood", "time"

   "4e6cef6", "quick groups beside the layout chain, with the hand-off views built beside it for its first three minutes", "16.7 minutes, of which the mutant check 996 s"
   "e71068f", "quick groups beside the layout chain, nothing else running", "17.8 minutes, of which the mutant check 1,063 s"
   "022cddc", "ECO 1's quick groups added to the chain, empty HOME, nothing else running", "15.6 minutes (937 s), of which the mutant check 933 s"
   "62e6fbb", "the grade's groups in the chain", "23.6 minutes"
   "33cf370", "ECO 1's and the grade's quick groups in a third lane, empty HOME, nothing else running", "15.4 minutes (921 s), of which the mutant check 917 s"
   "f48eb59", "a trial with revision B's lane, beside revision B's 800 MHz sign-off run and a hand-off build", "20.3 minutes (1,216 s)"
   "04c3409", "revision B's lane added, empty HOME, nothing else running", "21.8 minutes (1,309 s)"
   "aab977d", "a trial with revision B1's lane, empty HOME: three lanes copied the patched sources at once and failed", "14.9 minutes (892 s), failed"
   "0dffcb5", "revision B1's lane added, the copies made first, empty HOME, beside run23 (whole sign-off, eight threads), a hand-off build and the own checks", "14.2 minutes (853 s)"
   "529bcba", "the same lanes, empty HOME, beside release 1.5's release run (whole sign-off, eight threads)", "15.5 minutes (928 s)"
   "6b75379", "derivative W's lane added, empty HOME, beside release 1.6's first release run (whole sign-off, eight threads)", "14.2 minutes (850 s)"
   "298d96b", "the same lanes, empty HOME, beside release 1.6's release run (whole sign-off, eight threads)", "18.1 minutes (1,084 s)"
