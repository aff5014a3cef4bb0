Revision B's hand-off views in the 900 MHz bin
==============================================

The views were built from revision B's final layout and run18's sign-off
folder with ``GRADE=revb`` and ``HANDOFF_SIGNOFF=build/signoff/tss_900_b``.
Every check passed but two items, and every planted fault was caught::

   FAIL  input hold: 607 paths, model minus sign-off -31.30 to +0.37 ps (at most 3 optimistic,
         25 pessimistic), worst tb_evict_valid hold, 82.5 for 113.8; 1 outside: tb_evict_valid hold -31.3
   FAIL  no other instance is in it: spare_0_tiehi, spare_10_tiehi, spare_11_tiehi, spare_12_tiehi, ...

The first line stood in ``tss_func_SS.lib`` and ``tss_shift_SS.lib``, the
second in the netlist check.

Spare tie cells in the logic netlist
------------------------------------

Each spare cluster has a tie-high cell whose output is open, so the cell has
no connection at all. The logic netlist is written without the masters that
have no signal pin, so these 80 cells stay in it, as they must for a later
metal change. The check took every instance without connections as
physical-only instead, and counted them as extra. It now reads the cell and
macro LEF files and picks physical-only cells by master, as the writer does.
A netlist with ``spare_0_tiehi`` dropped passed the old rule's instance item,
so ``handoff_fault_netlist`` plants that fault too in a build with spare
cells.

Input hold of tb_evict_valid at SS
----------------------------------

Both sign-off's table and the flat block timed again name the same endpoint,
``u_scheduler.evict_pending_q``, so the check compared the right path. The
router's timer and sign-off's timer differ at one gate on it. ``_60672_``
(OA332x1) has A1, B1 and C1 on one net. The router's timer takes such inputs
as switching together and hastens the early edge, while sign-off's timer
takes them one at a time. The flat block under sign-off's constraints at SS:

=====================================  ===============  ===============
stage (fall)                           router's timer   sign-off
=====================================  ===============  ===============
``_60672_`` C1 to Y                    22.47 ps         51.91 ps
``hold6736`` A to Y                    26.31 ps         28.28 ps
hold slack at ``evict_pending_q/D``    83.27 ps         113.83 ps
=====================================  ===============  ===============

The model wrote that faster edge into its hold arc (fall, at the smallest
slews, 208.95 ps). The model sessions and the check's sessions of the flat
block now source ``tools/timing_report.tcl``, which times such inputs one at
a time, as the final timing reports already did. With it the router's timer
gives 114.69 ps on the same path, and the arc is 177.53 ps.

==========================  ======================  =====================
``func`` and ``shift``      input hold before       input hold after
==========================  ======================  =====================
SS                          -31.30 to +0.37 FAIL    -0.02 to +0.37 PASS
TT                          -21.47 to +0.21 PASS    -0.16 to +0.21 PASS
FF                          -15.85 to +0.29 PASS    -0.01 to +0.29 PASS
==========================  ======================  =====================

Input setup agrees within 0.5 ps too, where ``tb_evict_valid`` had been
20.1 ps pessimistic at SS. No port is noted over 3 ps any more. The check's
allowances are unchanged, and the swapped-corner fault is still caught.

Not checked
-----------

Only the Liberty and netlist checks and their faults were run again. The
800 MHz bin's views wait for its sign-off run, and the 900 MHz grade's and
release 1.2's models were not rebuilt with the new setting, though the new
netlist rule passes on their existing netlists.
