ECO 1: tdo cleared by trst_n
============================

Release 1.1 left the TAP's falling-edge ``tdo`` register without a reset,
because the kit has no falling-edge flop with an asynchronous one. From the
assertion of ``trst_n`` until the next falling edge of ``tck`` the register
kept its last value, against the interface's rule that ``tdo`` is 0 outside
Shift-IR and Shift-DR. After power-up that value is unknown. In the DR-32
case of the bist run it is a known 1, since the case shifts a 1 out, stops
``tck`` low for 110 ns and pulses ``trst_n``. ECO 1 gives the register a
clear from ``trst_n`` on release 1.1's routed layout, and makes release 1.2.

Cause and fix
-------------

Two bench changes show the fault, both kept as patches in ``eco/eco1/``
with the RTL change, so that release 1.1's bench is unchanged. The DR-32
case samples ``tdo`` while ``trst_n`` is low and again after the release,
with ``tck`` still stopped (``bench.patch``). The four-state reset
simulation holds ``tck`` high from power-up and requires ``tdo`` to be 0,
not only known, from 0.1 ns after ``trst_n`` falls until ``tck`` runs
(``reset_tb.patch``). A low ``tck`` at time 0 is an X to 0 falling edge,
which loads the register from the unknown TAP state, and the RTL's ``if``
takes that as 0, so the release RTL passed the first version of the check.
On release 1.1 both fail, on the RTL and on run10's routed netlist::

   ERROR cycle 25837: trst_n with tck stopped: trst_n with tck stopped in Shift-DR: tdo 1 while trst_n is low, expected 0
   ERROR cycle 25913: trst_n with tck stopped: trst_n with tck stopped in Shift-DR: tdo 1 after trst_n, expected 0

   tdo after trst_n: x, expected 0, first at     1.100 ns, in 405 of 405 samples before tck ran
   RESET FAIL

The bist run fails only where the TAP was stopped in Shift-DR. In the other
three states a falling edge outside Shift-DR has already loaded 0.

``tap.patch`` adds the clear to the RTL. Synthesis of the patched RTL makes
the register a ``DFFASRHQNx1`` on an inverted ``tck``, with ``trst_n`` on
RESETN, SETN tied high and ``tdo`` taken from QN through an inverter, which
is the structure that release 1.1 already had after its flop. The clear
drives QN to 1, so ``tdo`` is 0.

Steps
-----

``make eco`` ran on a clean checkout of 95ae187, after ``make final`` had
rebuilt run10's layout (its final DEF equal to run10's byte for byte). Each
step saves its result in ``build/eco1/flow/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Report lines
   * - cone edits
     - ``eco cone: 3 cells added, 1 removed, 6 nets touched``. The next-state
       gates (an AO32, an AND3 and an AND2 behind inverters) all matched
       release 1.1's, through its repair buffer and an inverter pair.
   * - netlist
     - ``eco: net net3887, 1 driver, 7 loads``: the new RESETN shares the
       buffered ``trst_n`` net of six TAP registers.
   * - placement
     - ``eco: u_tap.tdo_q$_DFF_NN0_ DFFASRHQNx1_ASAP7_75t_R at 22788 2700 R0``,
       the inverter and tie cell beside it in the bottom row. Total
       displacement 0.7 um, every other cell locked.
   * - routing
     - ``held nets 42773, shapes 876023; nets to route 6``, 0 violations,
       ``routed nets 6, held nets unchanged 42773``, 10 s.
   * - splice
     - ``nets whose wiring differs from build/flow/9_final.def: 6``, the two
       new nets among them. A fresh session reads no open wiring and no
       violation.
   * - timing before fill
     - setup +135.9 ps at SS, hold +13.9 ps at FF, against +135.8 and +13.9
       ps on the start.
   * - fill, views
     - ``open wiring faults: 0``; DEF, netlist and GDS written.

The six nets are the new flop's clock, D, QN, RESETN and SETN nets and the
``tck`` leaf that clocked the old flop. ``net3887`` and ``net2424`` are long
nets, so their new wiring reaches M7, and the frozen check's layers are V7 to
M9. Every other net keeps its shapes, so no clock trunk moved and hold at FF
is unchanged. On the ``tck`` side, the inverter adds 12.4 ps of clock
latency at SS, and ``tdo`` leaves the block 323.3 ps after the falling edge
instead of 310.0 ps, with 1,765 ps of slack against the 8 ns budget.

Trial and goals
---------------

A trial on the working tree (``--only lock,design,logic,timing,layout``)
passed every check but ``frozen``, which listed the old flop as removed and
the old flop, the new flop and the inverter as clock-tree changes. These
three are the configuration's ``frozen.except``, each with its reason. The
tie cell is an added cell and counts only in the goals. The trial's figures
set the goals: 3 cells added, 1 removed, none resized or moved, 6 nets
rerouted.

Sign-off
--------

run12 is ``make signoff_eco SIGNOFF_FLAGS=--record`` on the clean checkout
of 95ae187. run13 is ``signoff run signoff/tss_eco1.toml --release`` on the
same layout at ad876e3, with run12's record committed. It gave **SIGNOFF
PASS**, 30 checks, the record among them with 19 of 19 figures within 2%,
in 32 minutes. Release 1.2 is ad876e3.

run12 gave **SIGNOFF PASS**, 29 checks, in 28 minutes, with every mode at
SS, TT and FF. Its equivalence check proved the routed netlist equal to the
resynthesized patched RTL, its RTL comparison matched the patched RTL, and
its frozen check passed with the three excepted cells. The bench,
coverage, mutants and gate-level simulation ran the patched copies, so the
DR-32 case's new samples of ``tdo`` passed on the synthesized and the routed
netlist from three random starts and from all ones.

.. list-table:: Release 1.1 (run10) against ECO 1 (run12), sign-off's figures
   :header-rows: 1

   * - Figure
     - run10
     - run12
   * - cells added, removed, resized, moved
     - 
     - 3, 1, 0, 0
   * - nets rerouted
     - 
     - 6
   * - setup at SS, ``func``, ``capture``, ``bist``
     - +138.1 ps
     - +138.1 ps
   * - setup at SS, ``shift``
     - +249.3 ps
     - +249.4 ps
   * - hold at FF, every mode
     - +13.5 ps
     - +13.5 ps
   * - port skew, clock skew, insertion delay at SS
     - 16, 32, 363 ps
     - 16, 32, 363 ps
   * - DRC
     - 0 on 72 of 357 windows
     - 0 on 72 of 357 windows
   * - IR drop
     - 0.80% (5.1 mV)
     - 0.80% (5.1 mV)
   * - power
     - 26.6 mW
     - 26.6 mW
   * - placed cells, synthesized cells
     - 40,649, 35,071
     - 40,651, 35,059
   * - wire length
     - 348,972 um
     - 349,047 um
   * - coverage, lines and branches
     - 99.88%, 99.87%
     - 99.88%, 99.87% (750 of 751 branches)
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The synthesized cell count fell by 12 against release 1.1's netlist, because
the patched RTL was synthesized anew. That netlist is the reference of the
equivalence check only, and the layout keeps release 1.1's gates but for the
edits. The new reset arm adds one branch, which the bench covers.

The project's own checks on run12's layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - layout (utilization, keep-out, pins, layers, SLVT, chains)
     - all passed, with every planted fault caught
   * - SRAM clock lead at FF, sign-off's parasitics
     - 59.3 to 85.3 ps, every planted fault and unreadable input caught
   * - scan shift through every chain of the routed netlist
     - 16 chains of 597 to 598 flops, every bit shifted; the broken chain 5
       fails alone
   * - chain order against release 1.1
     - all 9,663 lines of the traced order equal (``make eco_chains``); a
       copy with two flops swapped differs
   * - four-state reset, patched bench, patched RTL and routed netlist
     - passed, ``tdo after trst_n: 0 in all 405 samples before tck ran``
   * - four-state reset, the RTL with ``m_axi_awvalid``'s reset removed
     - fails on ``m_axi_awvalid``, as it must

Hand-off
--------

``make eco_handoff`` at ad876e3 built the views from the ECO's layout and
run12's sign-off run into ``build/eco1/handoff/``. All 101 checks passed,
among them the GDS, netlist, SPEF and constraints that run12 judged and the
chain file, and each of the seven planted faults was caught. The widest
input-hold gap between the Liberty models and sign-off is 13.7 ps
(``cmd_valid`` at SS), as on run10.

What failed or went unchecked
-----------------------------

* The first trial of the splice stopped with ``the two DEFs have different
  nets``, since it compared against the start by net and the ECO adds two
  nets. It now counts added and removed nets as changed.
* run12's own checks ran at 95ae187, where the chain comparison looked for
  lines that start with ``flop`` while the trace indents them, and stopped
  with ``eco chains: no chains traced in build/flow/9_final.v``. The recipe
  was mended (598f918), and ``make eco_checks`` ran again on the same
  layout at ad876e3, where every own check passed. The table above is that
  second run.
* The bench patch's samples of ``tdo`` were run on release 1.1's routed
  netlist by hand (the bist run in the simulator with the kit's cell
  models), not by sign-off, which ran the ECO's netlists only.
* ``make signoff`` was not run end to end for this release. Its first half,
  release 1.1's sign-off, is run10 and run11, and ``make final`` rebuilt
  run10's final DEF unchanged.
