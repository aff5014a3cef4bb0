Derivative W: release 1.5's function in a landscape outline
===========================================================

Derivative W is release 1.5's function laid out anew for a second SoC, whose
shader core abuts the block from the north and whose fabric lies to the
south. It is release 1.6, judged in both bins by ``tss_900_w`` (1,111 ps)
and ``tss_w`` (1,250 ps) on one layout, ``make w`` in ``build/w/flow``. The
specification's section Derivative W gives the outline, edges and identity,
and the interface document its pin edges. This record gives the floorplan
with its figures, the runs that placed and routed it, the sign-off runs and
the project's own checks.

.. image:: routed_w.png
   :width: 600px
   :alt: routed layout of derivative W

Floorplan
---------

The outline is 203.04 x 161.46 um (94 steps of the width grid by 598 rows),
32,783 um2, width over height 1.2575, with the keep-out at the south-east
corner. ``flow/floorplan_w.tcl`` finds every macro by query and places it,
and the floorplan stage printed these positions (lower-left corner, um).

.. list-table:: Macros of derivative W
   :header-rows: 1
   :widths: 40 14 22 24

   * - Macro
     - Orientation
     - Position
     - Pin edge
   * - ``u_spill_packer.u_stage0.u_macro``
     - MY
     - (17.88, 104.54)
     - east, to the spill channel
   * - ``u_spill_packer.u_stage1.u_macro``
     - R0
     - (71.13, 104.54)
     - west, to the spill channel
   * - ``u_fill_packer.u_stage0.u_macro``
     - R180
     - (112.38, 104.52)
     - east, to the fill channel
   * - ``u_fill_packer.u_stage1.u_macro``
     - MX
     - (165.63, 104.52)
     - west, to the fill channel
   * - ``u_residency.u_bitmap0.u_macro``, ``u_bitmap2``
     - MY
     - (3.60, 2.16), (3.60, 48.19)
     - east, to the bitmap channel
   * - ``u_residency.u_bitmap1.u_macro``, ``u_bitmap3``
     - R0
     - (32.32, 2.16), (32.32, 48.19)
     - west, to the bitmap channel
   * - ``u_prefetch_queue.u_queue0.u_macro``, ``u_queue1``
     - R0
     - (96.00, 2.16), (96.00, 48.19)
     - west, to the scheduler

The spill channel lies at x 51.13 to 71.13 um and the fill channel at
145.63 to 165.63 um, each 20 um wide, and the bitmap channel at 20.3 to
32.3 um. The TAP and BIST controller's 103 registers are held in an
inclusive region at x 2.16 to 15.88 and y 127.90 to 159.30 um, beside the
TAP pins.

Pins per edge, from the final DEF:

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 20 36

   * - Edge
     - Pins
     - Span (um)
     - Layers
     - Groups
   * - north
     - 559
     - 37.1 to 179.6, 3.9 a um
     - 332 M5, 227 M7
     - ``tb_spill`` 259 at 37.1 to 68.8, ``tb_req``, ``tb_credit`` and
       ``tb_evict`` 24 at 86.2 to 97.9, ``tb_fill`` 276 at 131.7 to 179.6
   * - south
     - 696
     - 24.9 to 177.0, 4.6 a um
     - 402 M5, 294 M7
     - ``m_axi_ar`` 66 at 24.9 to 36.1, ``m_axi_w`` 291 at 51.6 to 77.3,
       ``m_axi_aw`` and ``m_axi_b`` 74 at 86.2 to 130.6, ``m_axi_r`` 265
       at 131.7 to 177.0
   * - west
     - 158
     - 5.1 to 135.7, 1.2 a um
     - 75 M4, 83 M6
     - ``cmd_``, ``test_mode`` and ``scan_en`` 119 at 86.8 to 110.7, ``clk``
       and ``rst_n`` at 80.7 and 79.7, the TAP at 135.5 to 135.7, the 32
       scan pins at their chains' ends
   * - east
     - 0
     -
     -
     -

Channel tracks
~~~~~~~~~~~~~~

``make w_channels`` counts the global route's guides that cross each
staging channel 1 um inside its top, at its middle and 1 um inside its
bottom, against the channel's tracks. Every line is well inside its supply,
so the channels are not what limits the layout.

.. list-table:: Guides across the staging channels (20 um wide)
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - Channel, line
     - M3
     - M5
     - M7
     - Tracks (M3, M5, M7), under straps
   * - spill, top
     - 201
     - 116
     - 65
     - 555, 417, 313; 0, 31, 43
   * - spill, middle
     - 103
     - 64
     - 37
     -
   * - spill, bottom
     - 169
     - 97
     - 57
     -
   * - fill, top
     - 199
     - 115
     - 78
     - 555, 417, 312; 0, 34, 31
   * - fill, middle
     - 158
     - 123
     - 69
     -
   * - fill, bottom
     - 210
     - 133
     - 92
     -

The busiest line, the fill channel's bottom, uses 435 of 1,250 free
vertical tracks. The router spread each bus over M3 as well as M5 and M7,
and the registers of each bus sit at the channel's ends, so the middle
carries less than one bus.

Placement and global route
--------------------------

The first two floorplans were judged on revision B1's synthesized netlist,
which differs from the derivative's only in the IDCODE's constant bits,
while the derivative's own sources were being patched. Slack is the flow's
at 1,111 ps, with its repair margins, and no global route overflowed or
left a congestion marker.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 12 11 11

   * - Run
     - Floorplan
     - Placed WNS (ps)
     - Routed (global) WNS / hold (ps)
     - Area (um2)
     - Overflow
   * - w-try1
     - first floorplan, TAP and BIST free
     - +64.4
     - +108.4 / +15.0
     - 16,419
     - 0
   * - w-try2
     - TAP and BIST held in the north-west region
     - +86.1
     - +105.3 / +15.0
     - 16,382
     - 0
   * - w-a
     - w-try2's floorplan, the derivative's own netlist (``make w``)
     - +90.5
     - +90.0 / +15.0
     - 16,432
     - 0

In w-try1 the placer pulled the TAP to (30, 101) um, the corner under the
spill pair, 35 to 55 um from its pins, because the BIST controller's
registers drew it towards the macros. w-try2 holds the TAP's and BIST
controller's registers in a region beside the TAP pins. The first try of
that region packed the revision cells against each other, and the spare
stage put a revision spare over a neighbouring revision cell, which the
placement check refused (DPL-0033). The spare stage now keeps each revision
spare off every revision cell's site, and the revision cells are left out of
the region. The region changed no slack that matters, and the TAP's
registers now sit within 22 um (Manhattan) of its pins. w-a routed with 0 violations,
and the flow read +94.9 ps of setup and +15.1 ps of hold after its routed
repair.

Sign-off
--------

.. csv-table:: Derivative W's sign-off runs
   :header: "run", "configuration", "flags", "commit", "verdict", "setup at SS", "hold at FF"

   "w900-try", "``tss_900_w``", "``--only`` layout and timing groups", "1203f07 (working tree)", "15 of 16 groups passed, goals left without the bench", "+92.8 ps", "+14.2 ps"
   "run26", "``tss_900_w``", "``--record``", "766738b", "SIGNOFF PASS, 28 checks", "+92.8 ps", "+14.2 ps"
   "run27", "``tss_w``", "``--record``", "b820188", "SIGNOFF PASS, 28 checks", "+231.8 ps", "+14.2 ps"
   "run28", "``tss_900_w``", "``--release``", "6b75379", "SIGNOFF PASS, record 19 of 19", "+92.8 ps", "+14.2 ps"
   "run29", "``tss_w``", "``--release``", "6b75379", "SIGNOFF PASS, record 19 of 19", "+231.8 ps", "+14.2 ps"
   "run30", "``tss_900_w``", "``--release``", "298d96b", "SIGNOFF PASS, record 19 of 19", "+92.8 ps", "+14.2 ps"
   "run31", "``tss_w``", "``--release``", "298d96b", "SIGNOFF PASS, record 19 of 19", "+231.8 ps", "+14.2 ps"

run26 came from ``make signoff_900_w SIGNOFF_FLAGS=--record THREADS=8``,
which rebuilt the layout from synthesis with the same final DEF (md5
73346319...) and GDS (md5 3fbdf844...) as w-a, wrote the feed points from
the final DEF, found them equal to ``signoff/power_sources_w.toml``, and
took 43.0 minutes. run27 came from ``make signoff_w_800
SIGNOFF_FLAGS=--record THREADS=8`` on the same layout, with nothing to
rebuild, in 35.3 minutes. Between them b820188 added the hand-off files
alone.

The release runs came from ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` on clean clones with an empty HOME, each rebuilding the layout
byte for byte. The first, on 6b75379 (run28, run29), passed both bins and
then failed the own checks, because the IDCODE check's fault read release
1.5's routed netlist, which that build does not make; the check stopped
instead of passing, and ``make signoff`` exited 2 after 95.6 minutes. With
the fault on release 1.5's synthesized netlist, the second, on 298d96b
(run30, run31), passed end to end in 111.9 minutes.

The worst setup path in ``func``, ``capture`` and ``bist`` at SS is the
command port, ``cmd_valid`` to ``u_cmd_decoder.main_q[47]``, +92.8 ps at
1,111 ps (run26) and +231.8 ps at 1,250 ps (run27). Its budget of 560 ps counts from the port registers' mean clock
arrival (398.5 ps at the launching register), and the path runs about
70 um (Manhattan) from the west pins to the register at (55.9, 80.5) um
through seven cells, two of them hold cells that the fast corner asked for
on this input. The decoder sits east of the bitmap group, which fills the
west edge below the command pins. The worst hold path at
FF is +14.2 ps in both bins, since hold does not depend on the period,
from ``u_scheduler.prefetch_tile_q[12]`` to ``u_scheduler.drop_pending_q``,
and the next two (+14.7 ps) are AXI master registers. The clock tree has
29.2 ps of skew and 370 ps of insertion at SS, and the port registers lie
within 14.1 ps of the mean arrival (55.6 ps allowed at 1,111 ps, 62.5 ps at
1,250 ps).

Static IR drop at the workload's power is 0.84% on VDD (5.29 mV, at
``macro_clock_buffer_2``) and 0.77% on VSS at 29.5 mW in the 900 MHz bin
(run26), and 0.75% and 0.68% at 26.4 mW in the 800 MHz bin (run27),
against 2.4%.
The derivative's feed points are its own bumps, 5 by 4 sites on the 40 um
grid, the landing at (180, 20) um over the keep-out included. Release 1.5
keeps its own file: ``make power_sources GRADE=revb1`` still finds it equal
to release 1.5's final DEF, and b1-ir (``signoff run
signoff/tss_900_b1.toml --only power,ir`` at 6b75379) read 1.16% on VDD
with it, as run22 did.

.. list-table:: Derivative W against revision B1 in the 900 MHz bin
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - revision B1 (run22)
     - derivative W (run26)
     - change
   * - placed cells (sign-off)
     - 41,680
     - 41,379
     - -301
   * - synthesized cells
     - 35,556
     - 35,103
     - -453
   * - hold cells (``hold*`` in the final DEF)
     - 1,041
     - 1,150
     - +109
   * - LVT cells, share of logic cells
     - 4,802, 11.5%
     - 4,865, 11.8%
     - +63
   * - wire length
     - 355,448 um
     - 339,546 um
     - -4.5%
   * - power on the workload
     - 29.64 mW
     - 29.51 mW
     - -0.5%
   * - setup at SS, hold at FF
     - +87.1 ps, +14.0 ps
     - +92.8 ps, +14.2 ps
     - +5.7 ps, +0.2 ps
   * - IR drop, VDD
     - 1.16%
     - 0.84%
     - -0.32 points
   * - utilization (own check)
     - 53.6%
     - 53.5%
     -

Both synthesized netlists come from ECO 2's patched RTL and differ in their
defines alone (version 2 against version 1 and the part number), yet the
derivative's has 453 fewer cells and missed its own estimate by more (163
against 92 ps). Synthesis gave the derivative's netlist twice alike, and
the cause of the difference was not traced. Nor were the causes of the
shorter wire and of the 109 more hold cells. The lower IR drop fits the
bump grid: the derivative's fifth bump column (x 180 um) feeds its east
side, where the phone part's fourth column stood 22 um from the edge, but
no run separated that from the other changes.

Own checks
----------

``make w_checks`` on w-a's layout passed every check and caught every
planted fault:

* layout check with ``CHECK_PART=w``: outline 203.04 x 161.46 um, ratio
  1.2575, die area 32,782.8 um2, utilization 53.5%, SLVT 0 of 41,379
  cells, keep-out clear at the south-east corner on M1 to M7, pins on their
  edges and layers, macros in their groups, 16 chains of 602 to 603 flops,
  each ending on its ``scan_out``; 22 faults caught, among them a pin on
  the wrong edge, the keep-out at the north-east corner and the turned
  phone outline of 203.04 x 162.00 um,
* SRAM clock lead at FF on run26's parasitics: 57.0 to 90.5 ps, the fill
  pair lowest; its two faults and four cannot-run cases fail,
* scan shift through all 16 chains of the routed netlist at both ``rst_n``
  levels, and a broken chain 5 failing,
* four-state reset on the RTL and the routed netlist, cache ports included,
  with ``cmd_ready`` rising 259 cycles after the release, and the reset
  fault leaving ``m_axi_awcache`` unknown,
* spares: 965 cells in 80 clusters and the TAP's, every one tied, control
  cells within 12.4 to 14.1 um of a spare of each kind (15 um aimed at),
  five planted spare faults caught,
* the revision field in the routed netlist fed by the revision cells at
  version 1, and a folded field failing,
* the IDCODE shifted out of the routed netlist, 32'h1A5B_1001, and release
  1.5's synthesized netlist failing the same check with 32'h2A5B_0001,
* two streams of the final DEF giving the same GDS (md5 3fbdf844...), and a
  changed byte failing the comparison.

Hand-off views
--------------

``make w_handoff`` built both bins' views from the one layout, run26's into
``build/w/handoff_900/`` (1,111 ps) and run27's into
``build/w/handoff_800/`` (1,250 ps). The abstract has the derivative's 1,413
signal pins and opens M1 to M7 at the south-east corner only, and its README
says that the abstract, pins, chain file and IDCODE are the derivative's own.
Each set passed its 102 checks, with the timing models within 1.21 ps of
sign-off on every clocked and input path, and caught its ten planted faults,
one of them an abstract opened at the phone part's north-east corner.

Builds
------

The derivative's changes to the shared stage scripts leave the phone part's
stages as they were. On a clean clone of 766738b, ``make revb1 THREADS=8``
(10.9 minutes) and ``make grade THREADS=8`` (3.9 minutes) rebuilt every
earlier release's final DEF byte for byte.

.. csv-table:: Final DEFs rebuilt on a clean clone of 766738b
   :header: "release", "target", "final DEF", "md5"

   "1.1", "``make final``", "``build/flow/9_final.def``", "6904c46cfdca4da3dcf5ca2a6017fe68"
   "1.2", "``make eco``", "``build/eco1/flow/9_final.def``", "b799c18815874c3ec2b503f06ef73617"
   "1.3", "``make grade``", "``build/tss_900/flow/9_final.def``", "0d1769f97a8bd8aa9a477259c5934acc"
   "1.4", "``make revb``", "``build/revb/flow/9_final.def``", "221f7f50763bb022b913487ed53c8dc3"
   "1.5", "``make revb1``", "``build/revb1/flow/9_final.def``", "4f7932ca62a7932a4f82b7fd8332d7da"
   "1.6", "``make w``", "``build/w/flow/9_final.def``", "73346319600886492f6439b0d36140e4"

The GDS of one DEF used to differ between builds because the GDS writer
stamped the library and each of its 206 structures with the time of
writing: two streams of release 1.5's final DEF differed in 414 bytes, all
of them seconds fields, and in nothing else. ``scripts/merge_gds.py`` now
writes zero dates, and ``make gds_repeat`` streams a DEF twice, compares the
files and shows the comparison failing on a copy with one byte changed.
KLayout's layout comparison found the zero-dated GDS of release 1.5 equal to
the one that its sign-off judged. The derivative's GDS had md5 3fbdf844...
in w-a, in run26's rebuild and on the release clone, and release 1.5's
gave 51aa6b1e... in each of three streams since.

What failed or went unchecked
-----------------------------

* The floorplan was judged on revision B1's netlist until the derivative's
  sources existed. The derivative's own netlist placed and routed on the
  same floorplan with no change.
* The channel figures are guides of the global route, not routed tracks.
* The spare report reads 43.8 to 46.5 um from the farthest standard cell to
  a spare of each kind on the routed layout, against 18.2 to 20.1 um at the
  spare stage, because the routed count takes in fill and decap cells in
  the corners. The control cells' distances are the same at both stages.
* Synthesis missed 1,111 ps by 163 ps in its own estimate
  (``u_mbist.active_q`` to ``m_axi_awvalid``), against 92 ps for revision
  B1's resynthesis; placement and the tree's repair closed it.
* The project's proofs read the TAP as a black box, so the part number
  reaches none of them. The bench, the gate-level runs and equivalence
  cover it.
