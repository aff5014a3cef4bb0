========================================
SRAM clock lead at the earliest register
========================================

run8 passed sign-off, but the project's lead check failed at one SRAM::

    FAIL  u_spill_packer.u_stage0.u_macro leads u_spill_packer.u_stage0.wdata_q[134]$_DFF_P_
          by 45.0 ps, 45 at least (clk at 141.5 and 186.5 ps, 264 input registers)

Cause
-----

The clock-tree stage chose each SRAM's tap by the mean lead over its input
registers, on the placement estimate, while the check takes the earliest
register on the routed layout with sign-off's FF parasitics. For this macro
the stage saw 46.2 ps, just over the floor. Reading run8's databases again
with the earliest register showed two more effects:

* Repair and routing moved a lead by up to 11 ps, and mostly down on the
  macros behind delay stages (the bitmaps lost 8 to 9 ps from the estimate
  after repair to the routed figure).
* Each tap loads the tree above the macros placed before it. In the first
  trial below, ``u_fill_packer.u_stage1`` was tapped at 59.4 ps, read 47.8 ps
  once all ten macros hung on the tree, and 42.8 ps routed.

Fix
---

``flow/clock_tree.tcl`` now measures each lead at the earliest input
register, as the check does, and aims ``MACRO_CLOCK_LEAD`` plus
``MACRO_CLOCK_LEAD_MARGIN`` (45 + 15 ps). Once every macro is on the tree and
the chains are ordered, it measures each lead again and takes delay stages
out, the one nearest the macro's buffer first, where a lead fell under the
aim. The log prints every lead after repair.

Trials
------

Each trial rebuilt the layout from the same synthesis netlist and judged it
with ``signoff run signoff/tss.toml --only slack,electrical``, then with
``make check_sram_lead`` on that run's FF parasitics. Both checks passed in
every trial except the lead check in lead-1.

.. list-table::
   :header-rows: 1

   * - trial
     - lead aim
     - hold margin (ps)
     - shortest lead (ps)
     - setup at SS (ps)
     - hold at FF (ps)
     - hold cells
   * - run8
     - mean, 45
     - 5
     - 45.0 (fail)
     - +97.2
     - +13.0
     - 1,334
   * - lead-1
     - earliest, 55
     - 5
     - 42.8 (fail)
     - +125.3
     - +8.1
     - 1,205
   * - lead-2
     - earliest, 60, settled
     - 12
     - 58.8
     - +105.2
     - +17.1
     - 2,122
   * - lead-3
     - earliest, 60, settled
     - 8
     - 58.7
     - +139.9
     - +15.1
     - 2,012
   * - lead-4
     - earliest, 60, settled
     - 5
     - 59.3
     - +138.1
     - +13.5
     - 1,840

lead-1 measured the earliest register but aimed only 10 ps above the floor and
had no second pass. Its hold of +8.1 ps sits on ``m_axi_rdata[86]`` into
``u_axi_master.r_skid_data_q[86]``, a register behind the skid buffer's clock
gate whose clock arrives 28 ps after the port registers' mean. With the aim
at 60 ps and the second pass, lead-2 to lead-4 differ only in the hold margin
of the flow's repair. A higher margin bought 2 to 4 ps of hold for 170 to 280
more cells, so the margin stays at 5 ps (lead-4), which keeps hold above the
+10 ps aim.

Seven of the ten SRAMs now hang on the clock port's net with two or three
delay stages, against three in run8, and the hold cells rose from 1,334 to
1,840. A count over the routed netlists, by the first cell ahead of each
chain of hold cells that is not a buffer or inverter, gives where the new
chains start:

.. list-table:: chains of hold cells by where they start
   :header-rows: 1

   * - start
     - run8
     - run10
   * - an input port, or a net whose driver the count did not resolve
     - 654
     - 614
   * - a register
     - 52
     - 331
   * - a gate with an SRAM output within four gates of its inputs
     - 0
     - 119
   * - another gate
     - 253
     - 338
   * - all chains
     - 959
     - 1,402

The chains from registers that end on a scan input stayed at about 50. The
other new ones from registers sit between a register and the logic it
drives. The counts come from a scratch script over the two netlists, and the
paths were not timed one by one, so the cause of the rise is not settled.
The design area moved from 16,265 to 16,264 um2.

Release runs
------------

run10 rebuilt commit db236c5 from a clean checkout with
``make signoff SIGNOFF_FLAGS=--record``. Its layout is lead-4's, byte for
byte (the DEF and netlist of every stage from the clock tree on). Sign-off
passed every check, and so did every project check that ``make signoff``
runs after it::

    PASS  slack        84 of 84 items passed, 1324 s
    PASS  mutants      2 of 2 items passed, 2810 s
    SIGNOFF PASS tss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  u_spill_packer.u_stage1.u_macro leads u_spill_packer.u_stage1.wdata_q[224]$_DFF_P_ by 59.3 ps, 45 at least
    SRAM clock lead: all passed

run11 judged the same checkout and layout with
``signoff run signoff/tss.toml --release -j 14``, once run10's figures were
in ``runs/signoff.csv`` and ``signoff/pending`` was removed. It took 34
minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: run8 against run10
   :header-rows: 1

   * - figure
     - run8
     - run10
   * - setup at SS, ``func``, ``capture``, ``bist``
     - +97.2 ps
     - +138.1 ps
   * - setup at SS, ``shift``
     - +197.3 ps
     - +249.3 ps
   * - hold at FF, every mode
     - +13.0 ps
     - +13.5 ps
   * - shortest SRAM clock lead at FF
     - 45.0 ps (fail)
     - 59.3 ps
   * - clock skew, insertion delay at SS
     - 31 ps, 343 ps
     - 32 ps, 363 ps
   * - placed cells, hold cells
     - 40,263, 1,334
     - 40,649, 1,840
   * - static IR drop, power
     - 1.05%, 26.5 mW
     - 0.80%, 26.6 mW
   * - branch coverage
     - 748 of 750
     - 749 of 750

The insertion delay rose by 20 ps because seven macro clock buffers now load
the clock port's net, against three in run8. Setup gained 41 ps although the
RTL and placement are run8's. The worst run8 path, from the hazard table's
gated entry branch to the ungated tree, no longer limits, and the paths that
do were not compared with run8's.
