============================
ECO 1: tdo cleared by trst_n
============================

In release 1.1 the TAP's falling-edge ``tdo`` register has no reset. After
``trst_n`` it keeps its last value until the first falling edge of ``tck``,
which is unknown after power-up and a known 1 in the DR-32 case of the bist
run, where a 1 has just been shifted out before ``tck`` stops. The interface
description requires ``tdo`` to be 0 outside Shift-IR and Shift-DR. ECO 1
gives the register an asynchronous clear from ``trst_n``, so ``tdo`` is 0
from the assertion of ``trst_n``.

The two benches below check this. Both are patches against this tree (apply
with ``patch -p1`` from the repository root, or in a copy of it) and stay
out of ``tb/`` until the RTL change is made.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Change
   * - ``bench.patch``
     - The DR-32 case (``trst_stopped_tck``) samples ``tdo`` 10 ns into the
       ``trst_n`` pulse and again at the first rising ``tck`` edge after the
       release, with ``tck`` stopped in between. Anything but 0, X
       included, fails the run.
   * - ``reset_tb.patch``
     - The four-state reset bench requires ``tdo`` to be exactly 0 from the
       assertion of ``trst_n`` until the first falling edge of ``tck``,
       sampled 0.1 ns after the assertion and at every falling ``clk`` edge.
       ``tck`` is held high from power-up, because a low start would be an
       X to 0 falling edge at time 0, which loads ``tdo`` from the unknown
       TAP state, and the RTL's ``if`` takes that as 0.

The patched reset bench is run through ``RESET_TB``, for example::

   mkdir -p build/eco1 && cp -r tb build/eco1/
   patch -p1 -d build/eco1 < eco/eco1/reset_tb.patch
   make reset_x RESET_TB=build/eco1/tb/scan/tss_reset_tb.sv

A patched RTL is passed to ``reset_x`` in ``RTL_FILES``, and a netlist in
``RESET_NETLIST``.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Release 1.1
     - With the ECO
   * - bist run, ``bench.patch``, RTL
     - FAIL (Shift-DR only)
     - PASS, and all twelve runs pass
   * - bist run, ``bench.patch``, routed netlist
     - FAIL, same lines
     - not run (PASS on a synthesized netlist of the patched RTL)
   * - ``reset_x``, ``reset_tb.patch``, RTL
     - FAIL
     - PASS
   * - ``reset_x``, ``reset_tb.patch``, routed netlist
     - FAIL
     - not run (PASS on a synthesized netlist of the patched RTL)

The bist run on release 1.1 fails only where the TAP was stopped in
Shift-DR. In Exit1-DR, Pause-DR and Exit2-DR a falling edge outside
Shift-DR has already loaded 0::

   ERROR cycle 25837: trst_n with tck stopped: trst_n with tck stopped in Shift-DR: tdo 1 while trst_n is low, expected 0
   ERROR cycle 25913: trst_n with tck stopped: trst_n with tck stopped in Shift-DR: tdo 1 after trst_n, expected 0

The reset bench fails on the release RTL and routed netlist with::

   tdo after trst_n: x, expected 0, first at     1.100 ns, in 405 of 405 samples before tck ran
   RESET FAIL

With ``tck`` started low, as in the unpatched bench, the netlist still fails
but the release RTL passes, for the reason given above. The unpatched reset
bench passes on both, and ``reset_x_fault`` still fails on
``m_axi_awvalid`` as it must, with either bench.
