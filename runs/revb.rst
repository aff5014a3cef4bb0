Revision B: one base for both bins, closure and sign-off
=======================================================

Revision B is the 900 MHz grade's RTL with the revision cells, closed at
1,111 ps with the grade's settings and the spare stage (specification,
section Revision B). The same layout is signed off against the 900 MHz
limits (``tss_900_b``) and the 800 MHz limits (``tss_b``). Each layout was
built by ``make GRADE=revb final`` with eight threads.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 10 10 9 9

   * - layout
     - commit
     - change
     - setup (ps)
     - hold (ps)
     - area (um2)
     - LVT cells
   * - revb-a
     - 2fdc554
     - the grade's RTL and settings with the revision cells and 80 spare
       clusters
     - +119.8 (flow)
     - +16.9 (flow)
     - 16,567
     - 4,297
   * - revb-b
     - 11dcf12
     - hold repair mends only the ends under the 15 ps margin
     - +117.0
     - +14.3
     - 16,483
     - 4,802

Setup is the worst over the modes at SS and hold the worst at FF, by
sign-off's timing group (``--only slack``) for revb-b and by the flow's
final report for revb-a. Area is the flow's design area without fill.
revb-a was built at 2fdc554. revb-b was built with 11dcf12's content
before that commit, and it is the layout of run18 and run19. The release
build on a clean clone of 7f02bc1 rebuilt its final DEF byte for byte (md5
221f7f50...).

revb-a closed at the first attempt, but its final repair added 710 hold
cells and took the layout to 53.8%, close to the band's top of 54%. That
led to the hold cells' cause below, and revb-b repairs only the ends that
miss the margin. It has 1,041 hold cells against the grade's 2,027, and
84 um2 less area than revb-a.

Spare cells as built
--------------------

The spare stage placed 80 clusters after global placement: 50 cover the
control cells within 12 um of a cluster's centre, and 30 are spread over the
rest. Legalization moved 602 placed cells by at most 1.24 um. The stage took
5 s. The inventory below is ``make GRADE=revb check_spares`` on revb-b's
final DEF, which also found every spare present, every spare input tied,
every spare output open, the two ``tck`` spares on the ``tck`` tree and off
the chains, and every spare scan flop on the ``clk`` tree and on a chain.
Each of its five planted faults, and a DEF cut in half, failed the check::

   spare report: 965 spare cells, 107.0 um2, in build/revb/flow/9_final.def
   spare check: all passed
   gate_output: FAIL  spare_0_nand2_0 output Y is connected to net spare_0_flop_qn
   tck_clock: FAIL  spare_tck_flop_0 CLK is not on the tck tree
   missing_flop: FAIL  spare_79_flop (SDFHx1_ASAP7_75t_R) is missing

.. list-table:: Spare cells of revb-b
   :header-rows: 1
   :widths: 40 20 20 20

   * - cell
     - count
     - area (um2)
     - share of the core
   * - ``INVx1``
     - 161
     - 7.04
     -
   * - ``NAND2x1``
     - 160
     - 14.00
     -
   * - ``NOR2x1``
     - 80
     - 7.00
     -
   * - ``AOI22x1``, ``OAI22x1``
     - 80 each
     - 23.33
     -
   * - ``XOR2x2``
     - 80
     - 12.83
     -
   * - ``BUFx2``
     - 80
     - 5.83
     -
   * - ``TIEHIx1``, ``TIELOx1``
     - 81 each
     - 7.09
     -
   * - ``SDFHx1`` (on the chains)
     - 80
     - 29.16
     -
   * - ``DFFASRHQNx1`` (on ``tck``)
     - 2
     - 0.76
     -
   * - all
     - 965
     - 107.03
     - 0.35% of the core (30,772 um2), 1.6% of the standard cells (6,748 um2)

The TAP's cluster holds ``spare_tck_flop_0`` and ``_1``, the inverter
``spare_tck_inv`` and one tie of each kind, which accounts for the odd
counts. The distances are Manhattan, the length that a route sees, from
each cell to the nearest spare of a kind:

.. list-table:: Distance to the nearest spare (um)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - kind
     - control cells, largest
     - control cells, 95%
     - every cell, 95%
     - every cell, mean
   * - ``INVx1``
     - 13.6
     - 10.8
     - 14.3
     - 7.6
   * - ``NAND2x1``
     - 12.7
     - 10.7
     - 14.4
     - 7.5
   * - ``NOR2x1``
     - 13.4
     - 10.9
     - 14.6
     - 7.7
   * - ``AOI22x1``
     - 13.7
     - 11.0
     - 14.6
     - 7.8
   * - ``OAI22x1``
     - 13.2
     - 10.9
     - 14.6
     - 7.8
   * - ``XOR2x2``
     - 12.7
     - 10.9
     - 14.5
     - 7.7
   * - ``BUFx2``
     - 13.1
     - 10.9
     - 14.5
     - 7.7
   * - ties
     - 13.9
     - 10.9
     - 14.4
     - 7.7
   * - ``SDFHx1``
     - 13.0
     - 10.9
     - 14.5
     - 7.7

Every control cell has a spare of every kind within 13.9 um, inside the
aim of about 15 um. Over all cells the largest distance is 32 to 36 um, at
the port buffers and ``scan_out`` gates on the die's edge, which the stages
after the spares add. ``runs/routed_revb.png`` is the routed layout with
the spare cells in magenta and the revision cells in green.

Revision cells
--------------

The revision cells sit in four pairs at the TAP, 68.6 to 69.4 um east and
60.8 to 62.6 um north. ``make check_revision`` on revb-b's routed netlist,
and the same check on a copy with the field folded to constants::

   PASS  bit 28: u_tap.u_revision.u_rev0_hi drives _34078_ into u_tap.dr_shift_q[28] D through 1 gates, u_tap.u_revision.u_rev0_lo beside it unloaded
   PASS  bit 29: u_tap.u_revision.u_rev1_lo drives _34081_ into u_tap.dr_shift_q[29] D through 1 gates, u_tap.u_revision.u_rev1_hi beside it unloaded
   PASS  revision field reads version 1 from the revision cells
   FAIL  bit 28: u_tap.u_revision.u_rev0_hi drives no load, so the bit is a constant or comes from elsewhere
   revision fault: the folded field fails, as it must

The bench expects 32'h1A5B_0001 through the design description's
``TSS_IDCODE``. With the first releases' value it fails on revision B
(``make revb_bench_fault``)::

   ERROR cycle 18805: trst_n alone: IDCODE reads 1a5b0001
   ERROR cycle 23409: rst_n and trst_n together: IDCODE reads 1a5b0001
   bench IDCODE fault: the bench with the old IDCODE fails on revision B, as it must

Hold cells
----------

The grade's record counted 359 hold cells at D pins on the register's own
enable loop, 179 of them in ``u_axi_master.w_out_data_q``. Timed one by one,
with sign-off's FF parasitics in a session that reads the grade's worst
hold (+15.29 ps) exactly, none of them is on an enable loop. Every one sits
on a scan link from one bit's QN to another bit's SI in the same register,
and the grouping had dropped the bit index and the end pin. The enable
loops carry no hold cell and have about +40 ps at FF.

A bare link on one clock leaf has about +15 ps at FF: the flop's
clock-to-QN (31 to 42 ps) less the SI hold time (7 to 10 ps) and the 8 ps
uncertainty. That is the grade's 15 ps margin itself, which the 800 MHz
part's 5 ps never reached. Without their cells, the 359 links would have
+1.6 ps at the least and +15.7 ps at the median, and none would miss. Most
were added by the routed repair, which on the grade found 9 ends under the
margin and still added 608 cells, since by default it also tops up ends
that meet the margin narrowly::

   [INFO RSZ-0046] Found 9 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 608 hold buffers.

Trials on the grade's placed layout, rerun from scan stitching with four
threads and judged at FF with sign-off's parasitics in the ``func`` mode:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 13 13

   * - hold repair
     - hold cells
     - area (um2)
     - flow hold
     - hold at FF
     - worst at
   * - 15 ps, topping up (the grade)
     - 2,027
     - 16,426
     - +15.4
     - +15.29
     - a ``w_out_data_q`` link
   * - 15 ps, missed ends only
     - 1,034
     - 16,357
     - +15.0
     - +11.99
     - ``r_out_data_q[127]/D``
   * - 10 ps, missed ends only
     - 980
     - 16,363
     - +10.2
     - +6.95
     -
   * - 8 ps, topping up
     - 1,690
     - 16,408
     - +9.7
     - +7.32
     -
   * - 8 ps, missed ends only
     - 908
     - 16,346
     - +8.2
     - +4.34
     -

The flow reads hold within about 0.2 ps of sign-off on register paths, but
2.4 to 3.9 ps optimistic at the AXI and tile-buffer input ports, which the
topping-up had hidden. Revision B therefore keeps the 15 ps margin, so
that the ports keep the +10 ps aim, and mends only the ends under it
(``HOLD_MISSED_ONLY`` in ``grade/revb.mk``). ``make hold_cells`` now groups
by the end pin, so a link reads as ``.../SI``.

revb-b's 1,041 hold cells (287 BUFx2, 213 HB2, 223 HB3 and 318 HB4), by
the shortest path through each (``make GRADE=revb hold_cells``): 792 behind
input ports, 202 on paths between registers, 45 on links inside one
register and 2 on the spare flops' links.

.. list-table:: Largest groups of revb-b's hold cells
   :header-rows: 1
   :widths: 10 12 78

   * - cells
     - worst (ps)
     - path, mode
   * - 358
     - +15.1
     - ``m_axi_rdata`` to ``u_axi_master.r_skid_data_q/D``, shift
   * - 293
     - +15.3
     - ``tb_spill_data`` to ``u_spill_packer.beat_data_q/D``, shift
   * - 123
     - +87.3
     - ``u_spill_packer.macro_bank_q`` to the staging buffer's D, func
   * - 59
     - +15.5
     - ``cmd_data`` to ``u_cmd_decoder.main_q/D``, shift
   * - 39
     - +30.6
     - the staging buffer to ``u_axi_master.w_skid_data_q/D``, func
   * - 15
     - +26.2
     - ``w_out_data_q`` links (``/SI``), func

Each group names the mode of the shortest timed path through its cells.
The 123 cells behind ``macro_bank_q`` have +87.3 ps at FF, so the slow
corner asked for them. On the grade, 301 hold cells were of that kind, on
the SRAM read paths into the staging buffers.

Sign-off
--------

run18 is ``signoff run signoff/tss_900_b.toml --record`` at 8bab0f5 on
revb-b, and wrote the ``tss_900_b`` rows of ``runs/signoff.csv``. It took
51 minutes::

   PASS  frozen       4 of 4 items passed, 152 s
   PASS  slack        84 of 84 items passed, 1248 s
   PASS  ir           2 of 2 items passed, 1692 s
   PASS  gatesim      24 of 24 items passed, 2392 s
   PASS  mutants      2 of 2 items passed, 2578 s
   SIGNOFF PASS tss_900_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

run19 is ``signoff run signoff/tss_b.toml --record`` at 8d48e34 on the same
layout files, and wrote the ``tss_b`` rows. It took 45 minutes::

   PASS  frozen       4 of 4 items passed, 199 s
   PASS  slack        84 of 84 items passed, 462 s
   PASS  ir           2 of 2 items passed, 2280 s
   PASS  gatesim      24 of 24 items passed, 2314 s
   PASS  mutants      2 of 2 items passed, 2669 s
   SIGNOFF PASS tss_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Revision B in both bins against the grade (run16)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - grade, 900 MHz (run16)
     - ``tss_900_b`` (run18)
     - ``tss_b`` (run19)
   * - worst setup slack at SS, every mode
     - +130.9 ps
     - +117.0 ps
     - +256.0 ps
   * - worst hold slack at FF, every mode
     - +15.3 ps
     - +14.3 ps
     - +14.3 ps
   * - port registers from the mean arrival (``clk``, SS)
     - 13.5 ps
     - 9.0 ps (mean 362 ps)
     - 9.0 ps of 62.5
   * - power on the workload
     - 29.6 mW
     - 29.6 mW at 900 MHz
     - 26.5 mW at 800 MHz
   * - static IR drop at peak load, worst rail
     - 0.97%
     - 1.16% (7.3 mV, VDD)
     - 1.04% (6.5 mV, VDD)
   * - cells in the synthesized netlist
     - 35,618
     - 35,550
     - 35,550
   * - placed cells (no taps or fill)
     - 41,852
     - 41,680
     - 41,680
   * - LVT and SLVT cells
     - 3,319 (7.9%) and 0
     - 4,802 (11.5%) and 0; RVT 36,878 (88.5%)
     - the same
   * - coverage of lines and branches
     - 99.83%, 99.48%
     - 99.83%, 99.48%
     - 99.83%, 99.61%
   * - mutants caught
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - DRC
     - 0 on 72 of 357 windows
     - 0 on 72 of 357 windows
     - 0 on 72 of 357 windows

The frozen check of both runs compared the ports, pins, pin order and
outline with release 1.2's final DEF and found none changed. The 900 MHz
bin's goal on ``setup_slack_ns`` (at least 0.0556 ns) passed with
0.1170 ns. The power of each bin is the workload's at its own period, with
the SRAMs at the figures of its own limits. Sign-off's mutant check keeps
release 1.2's survivors 14, 90, 91 and 104 and the grade's 22 and 24, the
same six as run16, which ``make formal`` and ``make grade_mutants`` cover.
The IR drop rose from the grade's 0.97% to 1.16%, at the macro clock
buffer beside the bitmap SRAMs, against 2.4% allowed.

Own checks
----------

The project's own checks on revb-b (``make revb_checks``, with the SRAM
lead read on run18's FF parasitics):

All passed, and every planted fault and input that a check cannot run on
was caught. It took 4.5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - revb-b
   * - utilization of the routed layout, spares included
     - 53.6% (standard cells 6,747.6 um2 with taps, macros 9,735.6 um2, of
       30,772 um2), within 52 to 54%
   * - keep-out, pins, layers
     - nothing in the keep-out; every pin on its edge and layer; no signal
       above M7
   * - SLVT share
     - 0 of 41,680 cells
   * - chains, spare flops included
     - 9,635 of 9,635 scan flops on 16 chains of 602 to 603, each ending on
       its ``scan_out`` pin
   * - SRAM clock lead at FF, on run18's parasitics
     - 62.0 to 86.1 ps ahead of the earliest input register, 45 ps at least
   * - scan shift through every chain of the routed netlist
     - every bit of every chain, with ``rst_n`` high and low; the broken
       chain 5 fails alone
   * - four-state reset, RTL and routed netlist
     - 0 unknown samples of control outputs in 857 cycles; ``tdo`` 0 in all
       405 samples after ``trst_n`` before ``tck`` ran
   * - spares
     - all present, tied, open and on their trees (above)
   * - revision field
     - read from the revision cells at version 1 (above)

Metal-only rehearsal
--------------------

``make rehearsal`` moved the capture pins of version bits 28 and 29 on
revb-b's final DEF to the opposite tie cells, destroyed the four nets'
wiring and routed the two nets that now carry a load with every other net
held, by release 1.2's ECO routing step. The other two nets keep their tie
driver and no wiring. No cell was added, removed, resized or moved, and the
fill stayed. The final DEF differs from revb-b's in those four nets alone.

.. list-table::
   :header-rows: 1
   :widths: 20 10 35 35

   * - load (AO332x1 pin)
     - bit
     - from net
     - to net
   * - ``_59935_/C2``
     - 28
     - ``_34078_`` (``u_rev0_hi``)
     - ``_36226_`` (``u_rev0_lo``)
   * - ``_59937_/C2``
     - 29
     - ``_34081_`` (``u_rev1_lo``)
     - ``_36227_`` (``u_rev1_hi``)

``make signoff_rehearsal`` judged it with ``signoff/tss_b_rehearsal.toml``,
whose design description sets version 2 and expects 32'h2A5B_0001, and
whose synthesized netlist is the RTL at version 2. The groups are the ones
that a metal change can affect and those that measure the locked goals'
figures::

   PASS  placement    4 of 4 items passed, 39 s
   PASS  frozen       7 of 7 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  lvs          7 of 7 items passed, 202 s
   PASS  bench        16 of 16 items passed, 832 s
   PASS  slack        84 of 84 items passed, 969 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PARTIAL tss_b_rehearsal (not signed off): 9 passed; not run: ...
   pass  goals:cells_added: 0 (at most 0)
   pass  goals:cells_moved: 0 (at most 0)
   pass  goals:nets_rerouted: 4 (at most 4)

The frozen check kept placement, clock tree, base layers, ports, pins, pin
order and outline from revb-b's final DEF with no cell excepted. The
routing and RTL groups passed too (routing: 0 of 43,020 nets open, 0
violations), and ``check_revision`` reads version 2 on the rehearsal's
synthesized and routed netlists and fails both as version 1. The planted
fault moved ``spare_0_inv_0`` by one site, and ``make rehearsal_fault``
saw the frozen check fail::

   PASS  frozen:placement fails: 1 changes: spare_0_inv_0 (was 54.216 22.95 MX, is 54.27 22.95 MX)

The rehearsal's layout took 47 s and its sign-off groups 16 minutes. The
other groups (coverage, mutants, gate-level simulation, DRC, IR drop and the
rest) were not run on it, since the change leaves them nothing new to judge
beyond two wires.

Hand-off views
--------------

``make revb_handoff`` builds the views of both bins from the one layout,
each from its bin's sign-off run and with its core period written into
``sdc/tss_period.tcl``: ``build/revb/handoff_900`` from run18 (1111) and
``build/revb/handoff_800`` from run19 (1250). The GDS, LEF, netlists and
chain file are the same in both. The first build of the 900 MHz views
failed two items, the spare tie-high cells in the netlist check and the
input hold of ``tb_evict_valid`` at SS, whose causes and fixes are in
``revb_handoff.rst``. Built again with those fixes, every item passed in
both bins and every planted fault was caught::

   900 MHz bin (build/revb/handoff_900, 102 items, 4.7 minutes)
   PASS  tss_period.tcl: core period 1111 ps, the clk period that sign-off timed in func, capture, bist (9 runs)
   PASS  input setup: 605 paths, model minus sign-off -0.46 to +0.06 ps (at most 3 optimistic, 2% of the period pessimistic)
   PASS  input hold: 607 paths, model minus sign-off -0.02 to +0.37 ps (at most 3 optimistic, 25 pessimistic)
   gds.log: caught  lef.log: caught  liberty.log: caught  netlist.log: caught
   netlist_spare.log: caught  spef.log: caught  sdc.log: caught  chains.log: caught

   liberty_hidden.log: caught
     FAIL  input setup: 605 paths, model minus sign-off -0.46 to +15.06 ps (...), worst cmd_data[43] setup, 233.7 for 218.7; 1 outside: cmd_data[43] setup +15.1

   800 MHz bin (build/revb/handoff_800, 102 items, 3.7 minutes)
   PASS  tss_period.tcl: core period 1250 ps, the clk period that sign-off timed in func, capture, bist (9 runs)
   PASS  input setup: 605 paths, model minus sign-off -0.46 to +0.06 ps (at most 3 optimistic, 2% of the period pessimistic)
   (every other item and planted fault as in the 900 MHz bin)

The ninth fault (``handoff_fault_liberty_hidden``, run on both bins after
the views were built) makes ``cmd_data[43]``, whose worst path ends at
``main_q`` where sign-off's table names ``skid_q``, 15 ps optimistic. The
check before the hidden-endpoint fix read that model as 31 ps pessimistic.
Both lines of input setup and hold are the ``func`` model at SS; the other
five models of each bin are within 0.5 ps too. The grade's models read up
to 12.2 ps of setup pessimism once the check compared the right paths
(``tss_900.rst``), and they were not built again with the setting for
inputs that share a net (``revb_handoff.rst``).

Earlier releases rebuilt
------------------------

On a clean clone of 2e24f56, after the spare stage, the hold option and the
ECO steps' fix, ``make grade THREADS=4`` rebuilt release 1.1's final DEF
(md5 6904c46c...), release 1.2's (b799c188...) and release 1.3's
(0d1769f9...) byte for byte in 13.6 minutes. The same command had stopped
on a clean clone of 11dcf12: the ECO steps exported their build folder to
their prerequisites, so release 1.1's floorplan was written into
``build/eco1/flow`` (ODB-0172). Earlier rebuilds ran ``make final`` and
``make eco`` one after the other, which never met it.

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran once end to end on a
clean clone of 7f02bc1, the commit that holds run18's and run19's rows,
with an empty HOME. It built release 1.1 and ECO 1, whose final DEFs came
out byte for byte as before, then revision B, whose final DEF equals
revb-b's (md5 221f7f50...), in 13 minutes. It then signed off the two
bins with ``--release`` and ran the project's own checks::

   run20  tss_900_b  PASS  lock         1 of 1 items passed, 0 s
                     PASS  record       19 of 19 items passed, 0 s
                     SIGNOFF PASS tss_900_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   run21  tss_b      PASS  lock         1 of 1 items passed, 0 s
                     PASS  record       19 of 19 items passed, 0 s
                     SIGNOFF PASS tss_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

run20 took 63 minutes and run21 60 minutes, and the whole ``make signoff``
took 141.5 minutes and exited 0, its own checks included. Their figures equal run18's and run19's. The lock group compared
both locked limit files with the project's copies.

What failed or was not checked
------------------------------

* revb-a's routed repair topped up hold ends that met the margin and took
  the layout to 53.8%. revb-b, with repair of the missed ends alone, is the
  released layout.
* A clean ``make grade`` stopped at ODB-0172 until 2e24f56, as described
  above. At release 1.3's own commit the grade must be built after ``make
  final eco``.
* The first build of the 900 MHz hand-off views failed two items. The
  first was mended in the netlist check, the second in the timer setting
  of the model writer, which changed the models (``revb_handoff.rst``).
  The grade's and release 1.2's views were not built again with that
  setting, so their Liberty models stay as they were built.
* Sign-off's mutants 14, 90, 91, 104, 22 and 24 survive the bench in both
  bins, as on the grade. ``make formal`` and ``make grade_mutants`` cover
  them, but no bench run does.
* Revision B has 4,802 LVT cells (11.5%) against the grade's 3,319 (7.9%).
  The section LVT share below traces them to the clock-tree and
  global-route stages' setup repair. Whether the netlist or the spare cells
  set the course of that repair was not tested by a run.
* The spares' distances are measured between cell places on the routed
  layout, not as routed wire, and the largest over all cells (32 to 36 um)
  lies at the port buffers on the die's edge. No change has used a spare
  yet, and the metal-only edit step that maps a cone onto spare gates comes
  with the first real change.
* The rehearsal was judged by nine groups. Coverage, mutants, gate-level
  simulation, structure, crossings, DRC and IR drop were not run on its
  layout, whose only change is two pins and two routed nets.
* The flow read hold +15.0 ps at FF on revb-b and sign-off +14.3 ps, so
  the flow is 0.7 ps on the optimistic side on this layout.
* The planted fault on an input whose worst path sign-off's table does not
  hold was run on revision B's views only, and it stops with an error on
  views where no input lies over 15 ps below the table's path.
* Releases 1.1 to 1.3 were not signed off again from main. Their final DEFs
  rebuild byte for byte, and the release history gives each one's target.

LVT share
---------

Revision B's routed layout holds 4,802 LVT cells (627.2 um2) where the
grade's holds 3,319 (427.1 um2). The counts below are the LVT masters in
each stage's DEF, without taps, fill and macros, by ``scripts/vt_stages.py``.
They were read from release 1.3's grade layout (``build/tss_900/flow``,
c0b89b2, final DEF md5 0d1769f9...) and release 1.4's revb-b
(``build/revb/flow``, 7f02bc1, md5 221f7f50...). lvt-1 is revision B's
stages from the clock tree to the final stage, run again in a build of its
own at 70fdf3f from revb-b's scan-stitched database with ``make GRADE=revb
HOLD_MISSED_ONLY= THREADS=4``, so that hold repair tops up as it did for
revb-a. It took 8 minutes, and its final DEF is revb-a's byte for byte (md5
faf09e1e...), so it gives revb-a's stages too.

.. list-table:: LVT cells by stage
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - grade
     - revb-b
     - lvt-1 (topping up)
   * - synthesized netlist, floorplan to scan swap
     - 2,118
     - 1,995
     -
   * - global placement
     - 4,691
     - 3,683
     -
   * - spare cells
     -
     - 3,683
     -
   * - scan stitching
     - 6,004
     - 4,999
     - 4,999 (revb-b's)
   * - clock tree
     - 3,088
     - 4,173
     - 4,173
   * - global route (and detail route)
     - 3,321
     - 4,802
     - 4,314
   * - final
     - 3,319
     - 4,802
     - 4,297

Revision B has fewer LVT cells than the grade up to scan stitching. The two
part ways in the clock-tree stage, which makes 1,085 of the 1,483. Scan
stitching adds about 1,315 LVT port buffers in both, and the setup repair
after the tree, which sizes every cell of the block, turns about 1,290 of
them back to RVT in both. The difference lies in the logic. In the grade the
repair turned 1,821 logic cells to RVT and 295 to LVT, and 1,651 of those
it handed back were among the 2,611 that timing-driven placement had made
LVT. In revision B it turned 640 to RVT (610 of the 2,048 that placement had
made LVT) and 811 to LVT. In all, the grade's repair made 8,654 Vt changes
and revision B's 4,199.

The grade's repair went further because it started further from its 80 ps
aim. Six ends were short, the worst at 13.3 ps on
``u_residency.scr_count_q[15]``, and five were still short after the sizing
round, so it went on to buffering and rebuilding rounds that took out 594
buffers and resized 12,681 cells. Revision B's started with seven ends, the
worst at 42.1 ps on ``m_axi_rready``. Its sizing round met them all, its
buffering round was taken back, and it stopped at 7,037 cells. The timing
gap is older than the spare cells. After global placement the grade's worst
setup slack was 31.4 ps (``u_residency.delta_bits_q[6]`` to
``scr_count_q[15]``) and revision B's 114.3 ps, and the spare stage left it
at 114.3 ps. Up to that stage the two builds differ only in the synthesized
netlist, and synthesis maps the whole block anew with ``TSS_REVB``, so
revision B's paths differ well away from the TAP. The hold setting plays no
part in this stage, because setup repair runs before hold repair there, and
lvt-1 gave the same 4,173 LVT cells and the same repair rounds.

.. list-table:: Worst setup slack at SS in the flow (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - stage
     - grade
     - revb-b
   * - global placement
     - +31.4
     - +114.3
   * - scan stitching
     - +23.4
     - +70.6
   * - clock tree, before repair
     - +13.3
     - +42.1
   * - clock tree, end of stage
     - +91.8
     - +72.3
   * - global route, before repair
     - +94.0
     - +78.4
   * - global route, end of stage
     - +110.1
     - +109.4
   * - final
     - +126.6
     - +121.5

The global-route stage adds 396 more and the final stage 2. In the
global-route stage revb-b's setup repair started from one end under the aim,
turned 822 cells to LVT (198 of them port buffers) and 279 to RVT, and added
227 LVT cells, most of them in the 190 cones that it rebuilt. In lvt-1 the
same stage turned 640 cells to LVT and 565 to RVT and ended at 4,314. The
two clock-tree databases hold the same cells but for four hold buffers, so
mending only the missed hold ends accounts for 505 LVT cells of the final
difference (4,802 against revb-a's 4,297). It does so through the different
course that the next setup repair took, not through the hold cells, which
are RVT. The other 978 are revision B's under either hold setting. The
repair's rounds and summaries are in ``tools/logs/lvt_share.txt``.

Which of the netlist and the spare cells set the clock-tree repair's course
was not tested by a run. The repair reports its Vt changes for the whole
command only, so the round that handed back the grade's cells is not known.
Sign-off limits the SLVT share alone, and the workload's power is 29.6 mW
on both layouts (run16 and run18).
