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
outputs, 431 on paths between registers, and 359 at D pins whose shortest
path is the register's own hold loop through its enable select. The list is ``build/tss_900/flow/hold_cells/groups.txt``, 156
groups in all.
