900 MHz grade: closure and sign-off
===================================

The grade is release 1.2's block closed at a 1,111 ps core clock, with the
same ports, pins and outline (specification, section 900 MHz grade). Release
1.2's layout timed at 1,111 ps missed by 0.9 ps, with 229 endpoints under
the grade's 55.6 ps margin in twenty families (``tss_900_trial.rst``). This
record covers the runs that took the grade from there to sign-off. Each
layout was built by ``make GRADE=tss_900 final`` with eight threads.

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
   * - grade-a
     - fcaaf19
     - release 1.2's RTL, synthesized and repaired at 1,111 ps, setup
       repair margin 80 ps
     - +100.4
     - +7.0
     - 16,399
     - 5,786
   * - grade-b
     - f63ce01
     - the victim pick and port restructures, hold repair margin 15 ps
     - +82.5
     - +15.5
     - 16,454
     - 2,541
   * - grade-c
     - 482623d
     - every restructure, with the datapath's
     - +123.4 (flow)
     - +16.0 (flow)
     - 16,471
     - 3,720
   * - grade-d
     - 0c4d7a6
     - release 1.2's pins, every one in place
     - +114.0
     - +15.3
     - 16,424
     - 3,399
   * - grade-e
     - 0b01f56
     - a buffer of its own for any port that repair left without one
     - see run16
     - see run16
     - 16,426
     - 3,319

Setup is the worst over the modes at SS and hold the worst at FF, by
sign-off's timing group (``--only slack``) for grade-a and grade-b, by run15
for grade-d, and by the flow's final report where marked. Area is the flow's
design area without fill. grade-b and grade-c were built before the commit
named, with that commit's content.

grade-a answers what repair alone recovers. Synthesis and repair at 1,111
ps, aiming for 80 ps of setup slack, closed the block at +100.4 ps, but with
5,786 LVT cells against release 1.2's 2,392, and the flow's 5 ps hold margin
left 7.0 ps at sign-off, under the +10 ps aim. Raising the hold margin to 15
ps gave +15.5 ps in grade-b. The restructures of the specification's path
families (section Path families and their fixes) halved the LVT cells
(grade-b) for about 60 um2 of logic. They went in first because they fix
each path where it starts and leave repair the margin, as the plan ranks
them.

grade-c's whole sign-off (run14, ``--record``) stopped on the frozen check,
which found 1,375 pins and 1,350 places in the pin order changed: the
floorplan's pin placer had placed the pins anew for the grade's netlist. The
floorplan now takes every signal pin, with its box and layer, from release
1.2's final DEF, and scan stitching leaves the scan pins in place
(grade-d). run14 was stopped when grade-d's layout replaced grade-c's, so
none of its other results are used.

run15, the whole sign-off of grade-d, failed one item::

   FAIL  electrical   24 of 25 items passed, 1233 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: tb_spill_valid
   SIGNOFF FAIL tss_900 (not signed off): 28 passed; failed: electrical

Placement repair had put a buffer on ``tb_spill_valid``'s net, so the port
buffer stage saw one there, and the clock-tree stage's repair then moved an
AO21 onto the port's net beside it. After each repair the flow now gives
such a port a buffer of its own, and the final stage stops if one is left
(grade-e). Release 1.1's layout has no such port, and its final DEF and
release 1.2's were rebuilt byte for byte after the change (below). run15's
other 28 checks passed, among them frozen, equivalence, the RTL comparison,
gate-level simulation, coverage, mutants, DRC, LVS and IR drop, with setup
+114.0 ps, hold +15.3 ps and 29.5 mW.

Sign-off of the grade
---------------------

run16 is ``signoff run signoff/tss_900.toml --record`` at 9253f17 on
grade-e, and wrote the ``tss_900`` rows of ``runs/signoff.csv``::

   PASS  frozen       4 of 4 items passed, 203 s
   PASS  electrical   25 of 25 items passed, 867 s
   PASS  slack        84 of 84 items passed, 874 s
   PASS  mutants      2 of 2 items passed, 3140 s
   SIGNOFF PASS tss_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: run16 against release 1.2 (run12)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2, 800 MHz
     - grade, 900 MHz
   * - worst setup slack at SS, every mode
     - +138.1 ps
     - +130.9 ps
   * - worst hold slack at FF, every mode
     - +13.5 ps
     - +15.3 ps
   * - clock latency at SS, skew
     - 363 ps, 32 ps
     - 334 ps, 34.5 ps
   * - port registers from the mean arrival
     - 16 ps
     - 13.5 ps
   * - power on the workload
     - 26.6 mW
     - 29.6 mW (SRAMs 19.1, clock 2.3, leakage 1.4)
   * - static IR drop at peak load
     - 0.80%
     - 0.97% (6.1 mV)
   * - placed cells, synthesized cells
     - 40,651, 35,059
     - 41,852, 35,618
   * - LVT and SLVT cells
     - 2,392 and 0
     - 3,319 (7.9%) and 0; RVT 38,533 (92.1%)
   * - coverage of lines and branches
     - 99.88%, 99.87%
     - 99.83%, 99.48%
   * - mutants caught
     - 29 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - DRC
     - 0 on 72 of 357 windows
     - 0 on 72 of 357 windows

The frozen check compared the ports, pins, pin order and outline with
release 1.2's final DEF and found none changed. The goal on
``setup_slack_ns`` (at least 0.0556 ns) passed with 0.1309 ns. The power is
the grade's at 900 MHz, on the workload run at 1.111 ns, with the SRAMs at
the scaled figures of the grade's limits.

Sign-off's mutant check, which counts bench runs, keeps release 1.2's
survivors 14, 90, 91 and 104, which ``make formal`` proves change no output
on the grade's RTL too, and adds 22 and 24, both in the grade's victim pick
(a bit of the group stage's select forced to 1, and one distance bit
inverted in one compare). The locked bench does not see either change of
the victim order. ``make grade_mutants`` shows the grade's own proof
against release 1.2's pick failing on each (16 and 266 unproven points).

Own checks
----------

``make grade_checks`` ran the project's own checks on grade-e, with run16's
FF parasitics for the SRAM clock lead. All passed:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - result
   * - utilization
     - 53.4% (52 to 54 allowed)
   * - keep-out, pins, layers
     - no cell, row, pin, wire, via or fill in the north-east keep-out;
       every pin on its edge and layer; no signal above M7
   * - SLVT share
     - 0 of 41,852 cells
   * - chains
     - 16 chains of 597 to 598 flops, every scan flop on one, none ending
       on a synchronizer's first stage
   * - SRAM clock lead at FF
     - 61.9 to 86.3 ps ahead of the earliest input register (45 ps at
       least)
   * - scan shift
     - every bit of every chain through the routed netlist, with ``rst_n``
       at 1 and at 0
   * - four-state reset
     - no control output unknown after reset, on the grade's RTL and its
       routed netlist, and ``tdo`` 0 in all 405 samples after ``trst_n``
       before ``tck`` ran
   * - proofs
     - the six mutant proofs of ``make formal`` on the grade's RTL, the row
       product proof, and the two survivors caught by the pick's proof

Each check also failed on its planted faults: thirteen layout faults, two
SRAM lead faults and four inputs it cannot run on, a broken chain (chain 5
alone fails) and a lost reset (``m_axi_awvalid`` unknown after reset).
Before the scan shift fault could be planted in the grade's netlist, its
chain walk had to follow an inverter pair that repair put on a QN net
feeding the next SI; the walk stopped there at flop 54 of chain 5 on
grade-d, and now follows inverters as well as buffers.

Hand-off views
--------------

``make -k grade_handoff`` built the grade's views from grade-e and run16
into ``build/tss_900/handoff/``, with ``sdc/tss_period.tcl`` written as
``set core_period 1111``. Every check passed but one item in each of the
three ``func`` models, and each of the seven planted faults was caught::

   PASS  tss_period.tcl: core period 1111 ps, the clk period that sign-off timed in func, capture, bist (9 runs)
   FAIL  input setup: 605 paths, model minus sign-off -48.92 to +0.06 ps (at most 3 optimistic, 2% of the
         period pessimistic), worst cmd_data[35] setup, 192.8 for 241.7; 12 outside: ...

The ``func`` models came out up to 48.9 ps (SS), 33.0 ps (TT) and 23.2 ps
(FF) pessimistic at 12, 12 and 2 of the ``cmd_data`` inputs, against the
check's allowance of 2% of the period (22.2 ps). The widest input-hold gap
was 17.3 ps (``cmd_data[34]`` at SS), against 25 ps allowed.

The models were right and the check's figure was wrong. Sign-off's table
(``sta.tsv``) keeps one path for each endpoint, the worst, and the check took
an input's figure from the lines that start at it. ``cmd_data[35]`` has two
paths, to ``u_cmd_decoder.main_q[35]`` through the AO332 and to
``skid_q[35]`` through an AO32. At ``main_q[35]`` the worst start is
``cmd_valid`` (157.8 ps), so the table holds only the ``skid_q[35]`` path of
``cmd_data[35]``::

   slack  max  setup  0  0.157827  u_cmd_decoder.main_q[35]$_SDFFE_PP0P_/D  cmd_valid
   slack  max  setup  0  0.241730  u_cmd_decoder.skid_q[35]$_SDFFE_PP0P_/D  cmd_data[35]

Timed in sign-off's own session (its libraries, layout, SPEF and script
settings), the path to ``main_q[35]`` has 193.4 ps, against the model's
192.8. The two timers agree stage by stage on it, and the AO332's arc
differs by 0.5 ps::

                                  sign-off           model's session
   hold6424/Y  (HB3xp67)          76.92              76.92
   input3439/Y (HB2xp67)          67.04              67.05
   _40017_/Y   (AO332x1, A3)      72.09              72.59
   hold7670/Y  (BUFx2)            33.10              33.11
   library setup time             16.71              16.66
   slack to main_q[35]            193.40             (model 192.8)
   slack to skid_q[35]            241.73

125 inputs at SS (116 at TT, 109 at FF) have their worst path at an endpoint
where another start is worse. The check now times each input in the flat
block too (``scripts/handoff/input_paths.tcl``), both to the endpoint that
the table names and to its worst endpoint. Where the two differ, sign-off's
figure moves by the difference of the two paths, both taken from that one
session. Inputs whose worst path the table holds are compared as before.
The models, rebuilt in a folder of their own, are byte for byte those of the
first build, so no change of the model writer was needed.

================  =====================  =====================
``func`` model    input setup before     input setup after
================  =====================  =====================
SS                -48.92 to +0.06 FAIL   -12.22 to +0.06 PASS
TT                up to -33.0 FAIL       -8.18 to +0.02 PASS
FF                up to -23.2 FAIL       -6.13 to -0.05 PASS
================  =====================  =====================

The widest input-hold gap is now 14.5 ps (``tb_evict_valid`` at SS). Every
other Liberty item, and the ``shift`` models, pass as before, and the
swapped-corner fault is still caught. A copy of the SS model whose
``cmd_data[35]`` setup arc was made 15 ps optimistic fails the new check
(+14.9 ps, against 3 allowed), where the old one had read it as 33.9 ps
pessimistic::

   FAIL  input setup: 605 paths, model minus sign-off -12.22 to +14.91 ps (at most 3 optimistic,
         2% of the period pessimistic), worst cmd_data[35] setup, 207.8 for 192.9; 1 outside: ...

Only ``handoff_check_liberty`` and ``handoff_fault_liberty`` were run again;
the other views and their checks are unchanged.

Release run
-----------

run17 judged grade-e at c0b89b2, the commit that holds run16's record, with
``signoff run signoff/tss_900.toml --release``::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tss_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run16's. It took 50 minutes, with a CI trial running
beside it.

What failed or was not checked
------------------------------

* run14 stopped on the frozen pins and run15 on one unbuffered port, both
  described above; grade-a's hold of +7.0 ps was under the aim.
* The ``func`` Liberty models failed the hand-off's input setup item by up to
  48.9 ps on the safe side, because the check compared them with paths that
  were not the inputs' worst. The item passes since the check was mended.
* Sign-off's mutants 22 and 24 survive the locked bench; the grade's proof
  against release 1.2's pick catches them.
* ``make grade_equiv_fault``: release 1.2's netlist does not pass the
  grade's proof, but the checker ends INCONCLUSIVE after 1,370 s instead of
  finding the difference.
* ``make signoff`` was not run end to end; the grade's part ran as run16 and
  its own checks as ``make grade_checks``.
* The restructures' areas are synthesis estimates against the same
  synthesis without each fix, which moved by about 10 um2 from run to run.

Release 1.2 rebuilt
-------------------

The core period variable, the grade's defines and its flow changes must not
move the 800 MHz part. On a clean clone, ``make final eco THREADS=8``
rebuilt release 1.1's final DEF (md5 6904c46c...) and release 1.2's
(b799c188...) byte for byte at 482623d, after the constraints and RTL
changes, at 0c4d7a6, after the pin changes, and at 0b01f56, after the port
buffer change, in about 7 minutes each time.

Hold cells
----------

``make hold_cells GRADE=tss_900`` lists every hold cell of the final layout
(the 2,027 cells whose names repair gave the prefix ``hold``: 1,062 BUFx2,
415 HB2, 224 HB3 and 326 HB4) with the shortest path through it, as the
flow's timer finds it at FF in the functional, shift and capture modes on
its own extraction, and groups the cells by the registers or ports at the
two ends of that path. A cell at a register's D pin lengthens every path
into that pin, and it is counted once, under the shortest of them. Nearly
every such path is functional (2,025 of 2,027). The largest groups:

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - cells
     - slack (ps)
     - shortest path through them
   * - 540
     - +24.9
     - ``m_axi_rdata`` to ``u_axi_master.r_skid_data_q``
   * - 326
     - +22.1
     - ``tb_spill_data`` to ``u_spill_packer.beat_data_q``
   * - 179
     - +25.2
     - ``u_axi_master.w_out_data_q`` to itself (its hold loop)
   * - 156
     - +80.5
     - ``u_spill_packer.macro_bank_q`` to ``u_spill_packer.g_buffer.data_q``
   * - 126
     - +71.9
     - ``u_fill_packer.macro_bank_q`` to ``u_fill_packer.g_buffer.data_q``
   * - 80
     - +29.9
     - ``cmd_data`` to ``u_cmd_decoder.main_q``
   * - 76
     - +29.3
     - ``m_axi_rdata`` to ``u_axi_master.r_out_data_q``
   * - 133
     - +105.6 to +133.8
     - SRAM read data of the four staging SRAMs to the packers' buffers

By kind, 1,104 cells lie behind input ports, where the constraints give a
minimum input delay of 0 at the mean port-register arrival, 133 behind SRAM
outputs, 431 on paths between registers, and 359 on paths that start and
end in the same register. The list is ``build/tss_900/flow/hold_cells/groups.txt``, 156
groups in all.

Those 359 were first read as each register's own hold loop through its
enable select, since the grouping dropped the bit index and the end pin.
Timed again for revision B, every one of them sits on a scan link from one
bit's QN to another bit's SI in the same register (179 of them in
``u_axi_master.w_out_data_q``), and the enable loops themselves carry no
hold cell and have about +40 ps at FF. A bare link on one clock leaf has
about +15 ps at FF, the flop's clock-to-QN less the SI hold time and the
8 ps uncertainty, which is just the grade's 15 ps hold margin. Before the
routed repair, 302 of the 307 links that it then padded already met that
margin; the repair found 9 ends under it and added 608 cells, because by
default it also tops up ends that meet the margin narrowly. ``make
hold_cells`` now groups by the end pin (``.../SI`` or ``.../D``), and
revision B repairs only the ends under the margin (revision B's record).
