900 MHz trial: release 1.2 timed at 1.111 ns
=============================================

Before anything was changed for the 900 MHz grade, we timed release 1.2's
routed layout (run12, ``build/eco1/flow/9_final``) with the grade's
constraints, to see which paths the shorter period breaks. The run was
``signoff run signoff/tss_900.toml --only timing -D layout=build/eco1/flow/9_final
-D synth=build/eco1/synth/tss.v`` at b682aad, so every mode read
``CORE_PERIOD_PS`` as 1,111 ps. Nothing else differs from run12's timing:
the same parasitics rules, port budgets, derates and uncertainty.

Result
------

Every path loses 139 ps against run12's +138.1 ps, and one path misses. The
rest of the timing group passed (clocks, electrical, constraints, exceptions
and corners); only slack failed::

   FAIL  slack        81 of 84 items passed, 422 s
           fail setup/func/SS: -0.0009 ns (at least 0), u_addr_gen.request_y_q[2]$_SDFF_PP0_/QN
           to u_addr_gen.pair_sum_q[20]$_SDFF_PP0_/D; 1 of 20671 endpoints miss, by 0.0009 ns in all

.. list-table:: Worst slack of each mode (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - -0.9
     - +162.9
     - +230.3
     - +44.3
     - +25.9
     - +13.5
   * - capture
     - -0.9
     - +171.2
     - +232.5
     - +44.3
     - +25.9
     - +13.5
   * - bist
     - -0.9
     - +162.9
     - +230.3
     - +44.3
     - +25.9
     - +13.5
   * - shift
     - +110.4
     - +224.2
     - +286.9
     - +44.3
     - +25.9
     - +13.5

Hold does not depend on the period, so it reads as in run12. The grade's
margin is 55.6 ps of setup slack at SS, so only the slow corner of the
functional, capture and BIST modes is in question.

Path families
-------------

``make path_families GRADE=tss_900 PATHS_LAYOUT=build/eco1/flow/9_final.odb
PATHS_SPEF=build/signoff/tss_900_trial/parasitics/SS.spef`` times the same
layout on sign-off's SS parasitics in the functional mode and groups the
endpoints under 56 ps by the registers or ports at their two ends. It gave
229 endpoints (the flow's timer read the worst at -1.5 ps, sign-off -0.9):

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - endpoints
     - worst (ps)
     - startpoint to endpoint
   * - 4
     - -1.5
     - ``u_addr_gen.request_y_q`` to ``u_addr_gen.pair_sum_q`` (row product)
   * - 1
     - +0.6
     - ``u_reset_sync.stage2_q`` to ``m_axi_arvalid``
   * - 1
     - +6.0
     - ``u_reset_sync.stage2_q`` to ``m_axi_bready``
   * - 180
     - +12.2
     - ``u_hazard_table.younger_q`` to ``u_hazard_table.group_best_q``
   * - 1
     - +19.2
     - ``u_reset_sync.stage2_q`` to ``m_axi_awvalid``
   * - 2
     - +21.1
     - ``u_residency.queue_count_q`` to ``u_scheduler.credits_q``
   * - 12
     - +23.4
     - ``u_hazard_table.group_best_q`` to ``u_hazard_table.super_best_q``
   * - 6
     - +23.9
     - ``u_hazard_table.super_best_q`` to ``u_hazard_table.pick_entry_q``
   * - 5
     - +38.0
     - ``tb_fill_ready`` to ``u_fill_packer.slot_count_q``
   * - 1
     - +40.2
     - ``u_reset_sync.stage2_q`` to ``m_axi_wvalid``
   * - 1
     - +40.7
     - ``u_reset_sync.stage2_q`` to ``m_axi_rready``
   * - 1
     - +49.2
     - ``m_axi_wready`` to the W skid stage's clock gate
   * - 4
     - +49.2
     - ``m_axi_awready`` to ``u_axi_master.aw_out_len_q``
   * - 2
     - +49.4
     - ``m_axi_awready`` to ``u_axi_master.aw_out_addr_q``
   * - 2
     - +49.5
     - ``m_axi_arready`` to ``u_axi_master.ar_out_addr_q``
   * - 1
     - +50.9
     - ``m_axi_rvalid`` to the R output stage's clock gate
   * - 1
     - +51.9
     - ``m_axi_wready`` to the W output stage's clock gate
   * - 1
     - +52.1
     - ``u_cmd_decoder.main_q`` to ``u_prefetch_queue.occupancy_q``
   * - 2
     - +54.3
     - ``cmd_valid`` to ``u_cmd_decoder.skid_q``
   * - 1
     - +55.8
     - ``m_axi_awready`` to ``u_axi_master.aw_skid_addr_q``

The families are the specification's, with three more outputs than its
table names (``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_rready``, all
gated by the internal reset like ``m_axi_arvalid``) and more victim-pick
endpoints (180 in the first stage against 144), since this count is taken on
release 1.2 with the flow's timer. The output paths start at the reset
synchronizer, whose output reaches the port gating through the test-mode
select and the buffer tree that feeds every register reset. The path takes
415 ps from the synchronizer's clock pin, 349 ps of them after its output,
against the 416 ps that the 625 ps output budget leaves. The victim pick's first stage starts on the
entry array's gated clock, whose leaf (398 ps) is 65 ps later than that of
the group registers (333 ps), and runs two compare-and-select levels in
series, each a chain of five or six OA332 and OA222 gates.

Not checked here
----------------

Only the timing group ran. The layout was built for 1.25 ns, so this trial
says nothing about what repair at 1.111 ns can recover; the grade's own runs
answer that.
