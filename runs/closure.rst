=====================================================
Closure on the frozen outline, with the review fixes
=====================================================

After the RTL freeze the outline was frozen at 162.00 x 202.50 um, the
review of the later changes (DR-28 to DR-32 in the design review) was fixed
in the RTL, and the flow gained the chain order by clock leaf, padded SRAM
clocks and an extraction matched to sign-off's. Three runs judged the
result. run6 and run7 took the layout of commit 348de0b, which held the
review fixes on the frozen outline. run8 rebuilt commit acb9146 from a clean
checkout with ``make signoff SIGNOFF_FLAGS=--record``, and run9, the release
run, judged the same layout with ``--release`` once run8's figures were
committed. The sign-off command refuses ``--release`` and ``--record`` in one
run, because a release compares its figures with the record.

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - verdict
   * - run6
     - ``--only slack,electrical`` on 348de0b's layout
     - both PASS
   * - run7
     - whole sign-off on the same layout, without ``--record``
     - 28 passed, ``record`` failed (figures moved by the new outline)
   * - run8
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of acb9146
     - SIGNOFF PASS, 28 checks
   * - run9
     - ``signoff run signoff/tss.toml --release`` on the same checkout and
       layout, with run8's record (commit d902d82)
     - SIGNOFF PASS, 29 checks, ``record`` compared with run8's figures

run7's only failure was expected. The record held run5's figures, and the
new outline moved four of them beyond their bands::

    fail core_area_um2: 31249, recorded as 32109 (within 642)
    fail die_area_um2: 32805, recorded as 33686 (within 674)
    fail excepted_endpoints: 17580, recorded as 17366 (within 0.02)
    fail setup_slack_ns: 0.14006, recorded as 0.17174 (within 0.025)

run8 records its figures in ``runs/signoff.csv``, and run9, the release
run, passed with them compared (``PASS  record  19 of 19 items passed``).
run9 took 34 minutes at ``-j 14``. It started before run8's own checks had
reported the SRAM clock lead miss below, and ran without the
``signoff/pending`` row that now lists it. ``make handoff`` and
``make handoff_checks`` passed on the same layout after run9.

run9's last lines::

    PASS  sdc          39 of 39 items passed, 2016 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What changed, and why
---------------------

* Outline. The floorplan takes the frozen die from ``flow/config.mk``. On
  run7's layout the routed cells and macros fill 52.9% of the core less the
  keep-out, by the project's check, and 52.1% by sign-off's own figure,
  which counts the core without taking out the keep-out.
* Review fixes. DR-29 changed the scheduler's CONFIG barrier, DR-30 the
  BIST start decision, DR-31 the pass bits' reset and DR-32 the TAP's
  reset; DR-28 changed the interface only. Each has its failing case, which
  failed on the frozen RTL, in the bench or the reset simulation. Every
  bench run, the coverage, gate-level simulation, equivalence and crossing
  checks passed on the changed RTL in run7. The 62 ``tck`` flops are now
  ``DFFASRHQNx1``, and ``crossings`` and ``structure`` accepted them.
* Extraction. The flow extracts with one layer of context, which brought its
  routed setup within 5 ps of sign-off's (``runs/correlation.rst``). On
  run6's layout the flow read +137.3 and +8.1 ps against sign-off's
  +140.1 and +9.9 ps.
* Hold. Of run5's 2,015 hold cells, 629 endpoints came from input ports,
  356 from SRAM read data at SS and 201 cells sat on scan links. After the
  tree the chains are now ordered by clock leaf between lockup latches, and
  an SRAM's clock gets up to four small buffers where its read side at SS
  is shorter of hold than its inputs at FF. On run5's netlist that took the
  hold cells to 1,452 and hold at FF to +11.4 ps, as below.

.. list-table:: Hold on run5's netlist, before and after the chain order and SRAM clock padding
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold cells (clock tree + global route)
     - 2,015 (1,081 + 934)
     - 1,452 (745 + 707)
   * - of them on scan links
     - 201
     - 48
   * - scan links across clock leaves
     - 3,065
     - 511
   * - SRAM read endpoints failing at SS before repair
     - 356
     - 0
   * - hold slack at FF, every mode
     - +10.0 ps
     - +11.4 ps
   * - setup slack at SS, ``func``
     - +171.7 ps
     - +168.7 ps

On run8's own netlist 1,334 hold cells remain, against 1,621 in run7's
layout of the same RTL. The rest sit on input ports, whose minimum input delay is
0 ps at the mean arrival of the port registers, under 5% derates, as the
constraints state. run6 and run7, without the new order, had +9.9 ps at FF.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - run5 (old outline)
     - run7
     - run8
   * - setup slack at SS, ``func``, ``capture``, ``bist``
     - +171.7 ps
     - +140.1 ps
     - +97.2 ps
   * - setup slack at SS, ``shift``
     - +325.2 ps
     - +253.6 ps
     - +197.3 ps
   * - hold slack at FF, every mode
     - +10.0 ps
     - +9.9 ps
     - +13.0 ps
   * - port-register skew, clock skew
     - 14 ps, 26 ps
     - 11 ps, 22 ps
     - 15 ps, 31 ps
   * - clock latency at SS, clock-pin slew
     - 338 ps, 30 ps
     - 344 ps, 27 ps
     - 343 ps, 27 ps
   * - static IR drop
     - 0.85%
     - 1.05% (6.6 mV)
     - 1.05% (6.6 mV)
   * - power at SS, workload
     - 26.5 mW
     - 26.6 mW
     - 26.5 mW
   * - placed cells, synthesized cells
     - 40,570, 35,055
     - 40,466, 35,071
     - 40,263, 35,071
   * - die area
     - 33,686 um2
     - 32,805 um2
     - 32,805 um2
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - mutants caught (all, control)
     - 29 of 30, 16 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - lines, branches covered
     - 99.88%, 99.87%
     - 99.88%, 99.73%
     - 99.88%, 99.73%

Setup fell from +140.1 ps in run7 to +97.2 ps in run8, still above the aim
of 62 ps (5% of the period). The worst path runs inside the hazard table from
``younger_q[115]``, behind the table's entry clock gate with its clock at
377 ps, to ``group_best_q[92]`` on the ungated tree at 314 ps, so 63 ps of
skew count against it. Sign-off's clock skew figure rose from 22 to 31 ps
with the chain order by leaf, which moves the lockup latches' clocks onto
flop leaves.

The narrowed utilization band was seen failing on run5's old outline
(``FAIL  utilization 51.4% (53% target, 52 to 54 routed)``), and passes on
run8 at 52.9%. The SRAM clock lead check, new in ``make signoff``, failed on run8 at one
macro::

    FAIL  u_spill_packer.u_stage0.u_macro leads u_spill_packer.u_stage0.wdata_q[134]$_DFF_P_
          by 45.0 ps, 45 at least (clk at 141.5 and 186.5 ps, 264 input registers)

The other nine lead by 48.7 to 104.4 ps. The clock-tree stage had chosen this
macro's tap by the mean lead over its 264 input registers, 46.2 ps by its
estimate, while the check takes the earliest register on the routed layout.
Sign-off's hold at the macro's inputs passes, within the design's worst of
+13.0 ps. The miss stood in ``signoff/pending`` under the key
``own:sram_lead``, since sign-off takes a row of its own checks only under
its own names. Its fix is for the stage
to aim the earliest register's lead above 45 ps with room for routing. That
fix, its trial layouts and the release runs on the new layout (run10 and
run11) are recorded in ``sram_lead.rst``. In run8's
``make signoff`` this failure also stopped the own checks after it. They
were run on their own on the same layout and passed (the lead check's faults and
inputs it cannot run on, the scan shift through every chain and its fault,
the four-state reset on the RTL and the routed netlist), and
``make signoff`` now runs every own check whatever fails.

What sign-off noted but did not judge is as before: paths through the SRAMs,
power and IR drop rest on their typical-only views and are estimates, DRC
covers 72 of the 357 windows (55,604 markers of rules that stock blocks
break too are not judged), LVS traces metal with the SRAMs as black boxes,
and the ``rst_n`` and ``trst_n`` crossings are listed as "other". run7 took
81 minutes and run8 69 minutes, on a machine shared with other runs.
