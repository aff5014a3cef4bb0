First routed layout and whole sign-off
======================================

This is the first pass of tss from synthesis to GDS, and the first sign-off
runs on it in every mode at SS and FF. The first runs decided one RTL change
and four flow and configuration changes, and run5 passed sign-off.

Runs
----

run1, run2 and run5 are whole ``signoff run signoff/tss.toml`` runs on
copies of the final layout (``-D synth=... -D layout=...``), 8 jobs. run1
was stopped after its logic checks once it had shown the two faults below, so
it has no verdict. run2 ran to its end in 59 minutes, run5 in 45 with
``--record``, which wrote ``runs/signoff.csv``. run4 is
``--only clocks,electrical`` on the layout between them.

=====  ================================================  ==================================
run    layout                                            verdict
=====  ================================================  ==================================
run1   first routed layout, old synthesis script         stopped: structure and crossings FAIL
run2   after the three changes below                     FAIL: clocks, electrical, record
run4   SRAM clock buffers                                clocks PASS, electrical FAIL (15 ports)
run5   all scan_out ports buffered, commit 97eaed9       **SIGNOFF PASS**
=====  ================================================  ==================================

What the first runs showed, and what followed
---------------------------------------------

Synthesis relaxed the clock. It gave the constraints'
``set_max_delay -ignore_clock_latency`` bound on ``rst_n`` no time at all
and then judged ``clk`` out of reach, so every path was let miss. The
synthesis script now times ``rst_n`` from a virtual clock of the core
period, which the constraints' bound stands for. The log lines before and
after are in ``tools/logs/synthesis.txt``, and ``tools/README.rst`` gives
the reason. The estimate's miss fell from 438 to 18 ps, the netlist from
37,554 to 35,065 cells, and the stitched layout's setup margin from +1.4 to
+27.9 ps.

run1's crossings check failed::

    fail reset/rst_n: rst_n reaches u_axi_master.u_r_out_gate.u_icg.ENA, which is no
    flip-flop, ... and 1200 more

Synthesis had mapped the reset synchronizer's test bypass mux with a
consensus term (``rst_n & stage2_q``), so the pin reached every register in
functional mode. The select is now an inverter and an AND-OR from the kit,
instantiated in ``tss_reset_sync``. run2 passed crossings.

run1's structure check listed the tied AXI fields and the unread inputs
(``cmd_data[55:54]``, the response IDs, ``m_axi_rlast``,
``tb_spill_last``). These are what the interface specifies, so they are
listed under ``[[allow]]`` with their reasons. run2 passed structure.

run2
----

Every check but three passed, among them slack in all four modes at SS, TT
and FF (84 items), DRC, LVS, IR drop, gate-level simulation of every bench
run on both netlists, coverage and mutants::

    FAIL  clocks       29 of 32 items passed
      fail port_skew/func/SS/clk: 0.081365 ns (at most 0.0625),
        u_spill_packer.u_stage1.wdata_q[111]$_DFF_P_/CLK at 0.4307, mean 0.3494;
        270 of 1755 port registers over
    FAIL  electrical   24 of 25 items passed
      fail port_buffers: 93 ports meet logic with no buffer or pad between:
        cmd_data[16], cmd_data[17], cmd_data[22], cmd_data[61], cmd_data[62] and 88 more
    ERROR record       runs/signoff.csv has no row for tss

.. list-table::
   :header-rows: 1

   * - figure
     - run2
     - limit
   * - setup slack, worst mode at SS
     - +5.6 ps
     - 0
   * - hold slack, worst mode at FF
     - +9.3 ps
     - 0
   * - port-register skew at SS
     - 82 ps
     - 62.5 ps
   * - clock latency at SS, clock skew
     - 349 ps, 118 ps
     -
   * - clock-pin slew
     - 29.7 ps
     - 60 ps
   * - static IR drop
     - 0.97% (6.1 mV)
     - 2.4%
   * - power at SS, workload
     - 26.6 mW (17.1 mW macros)
     -
   * - router violations, DRC
     - 0, 0
     - 0
   * - placed cells, cell area
     - 42,087, 6,516 um2
     -
   * - utilization (sign-off's figure)
     - 51.1%
     -
   * - lines, branches covered
     - 99.88%, 99.87%
     - 90%
   * - mutants caught
     - 29 of 30, 16 of 20
     - 26, 14

The flow's own timing after the last stage read +26.3 ps of setup, against
+5.6 ps at sign-off, so the flow's estimate runs about 20 ps optimistic.

The port buffers are added in the stitch stage now (``buffer_ports``, and by
hand for ``test_mode`` and ``scan_en``, which the command passes over under
case analysis). The port skew comes from the macro clock taps: each SRAM's
clock pin had been moved onto a higher net of the tree, whose branches then
carried the long wire to the macro and arrived late at their own registers.
Each macro now has a clock buffer of its own at the tapped net's driver.

run4 and run5
-------------

run4 passed clocks with the SRAM clock buffers (port-register skew down from
82 to 14 ps) but still listed 15 ``scan_out`` ports without a buffer, since
the port buffering command takes them for constant under the functional case
analysis. They are buffered by hand now, and the chain trace of the scan shift
simulation follows those buffers. run5 then passed every check::

    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       32 of 32 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS tss: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run2
     - run5
     - limit
   * - setup slack, worst mode at SS
     - +5.6 ps
     - +171.7 ps
     - 0
   * - hold slack, worst mode at FF
     - +9.3 ps
     - +10.0 ps
     - 0
   * - port-register skew at SS
     - 82 ps
     - 14 ps
     - 62.5 ps
   * - clock latency at SS, clock skew
     - 349 ps, 118 ps
     - 338 ps, 26 ps
     -
   * - clock-pin slew
     - 29.7 ps
     - 30.2 ps
     - 60 ps
   * - static IR drop
     - 0.97%
     - 0.85% (5.3 mV)
     - 2.4%
   * - power at SS, workload
     - 26.6 mW
     - 26.5 mW (17.1 mW macros, 1.4 mW leakage)
     -
   * - placed cells, cell area
     - 42,087, 6,516 um2
     - 40,570, 6,363 um2
     -

run2's worst setup path ran from the ``m_axi_awready`` input to the
``u_axi_master.aw_out_addr_q`` registers at +5.6 ps. The input's 625 ps
budget counts from the mean clock arrival at the port registers, which were
spread over 82 ps then and are within 14 ps of it in run5. run5's worst path
lies inside the block, in the address generator's adder (``request_y_q[3]``
to ``pair_sum_q[19]``), at +171.7 ps.

What sign-off noted and did not judge in run5: timing through the SRAMs rests
on their typical-only views (with a 10% derate), so those paths, power and IR
drop are estimates; the DRC deck ran on 72 of the die's 357 windows, and
55,967 markers in 14 rules that stock blocks also break were not judged; LVS
traced metal and vias to the cells' pins with the SRAMs as black boxes and
extracted no devices; the ``rst_n`` and ``trst_n`` crossings of scheme
"other" are taken on their reasons; scan paths were searched with
``scan_en`` at 0, and the chains are checked by the project's own scan shift
simulation instead (all 16 chains of the routed netlist pass).
