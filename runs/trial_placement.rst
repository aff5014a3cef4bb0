Trial placement
===============

The first full-size synthesis and placement, trial-32, was run on the RTL
as first written, with 32 hazard entries, through floorplan, power grid,
scan flop swap, timing-driven global placement and scan stitching. It
placed 34,506 cells (no taps) against the planned 50,000, and missed the
1,250 ps clock at SS by 485 ps after stitching. trial-48 followed the RTL
changes below and has 48 entries.

Failing paths
-------------

Only 54 endpoints failed in trial-32, all in the control cluster:

.. list-table::
   :header-rows: 1

   * - endpoint
     - worst slack (ps)
     - failing bits
   * - ``u_scheduler.fill_job_addr``
     - -438.7
     - 14
   * - ``u_addr_gen.pair_q`` (row product)
     - -296.8
     - 24
   * - ``u_addr_gen.row_out``
     - -218.7
     - 5
   * - ``u_hazard_table.pick_entry_q`` (victim pick)
     - -207.1
     - 5
   * - ``u_scheduler.spill_job_addr``
     - -149.5
     - 4
   * - ``u_hazard_table.pick_found_q``
     - -110.3
     - 1

The worst path ran from the credit counter through about 550 ps of
control decision into a 40-bit ripple-carry add of full adders::

  u_scheduler.credits_q[1]/QN   97.1
  ... 13 gates of decision     551.7
  _35435_/CON (FAx1)           594.2
  ... 17 full adders          1375.4
  u_scheduler.fill_job_addr[39]/D  1608.6   slack -438.7

Synthesis reported the clock out of reach by 1.5 ns and then relaxed it
for the whole design, which is why the adders came out as ripple chains
(about 1 ns for 40 bits).

Changes
-------

The decision is now registered before any add starts. The fill job is
chosen into a pending register and its address is added in the next
cycle. The row product ``ty * PITCH`` takes three registered radix-4 steps
from a registered copy of ``3 * PITCH``, and the record address is two
registered adds. The victim pick became three registered stages (48 to 12
to 3 to 1), and a launch waits for three cycles without a table write. The
command-to-read latency grew from 6 to 7 cycles (goal: at most 8). The
entry count went to 48, the top of the accepted range, because at 32 the
block was far below the planned 50,000 cells.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - trial-32
     - trial-48
   * - entries
     - 32
     - 48
   * - synthesized cells
     - 31,968
     - 37,588
   * - placed cells (no taps)
     - 34,506
     - 39,895
   * - WNS after stitching (ps)
     - -485.4
     - +14.5
   * - TNS (ps)
     - -13,171.8
     - 0
   * - failing endpoints
     - 54
     - 0
   * - command-to-read latency (bench)
     - 6
     - 7

.. image:: placed_b71c4b0.png
   :width: 400

The picture is the placed and stitched layout of trial-48, drawn by
``scripts/layout_picture.py`` from the DEF.

What was not checked
--------------------

Timing is with ideal clocks and placement parasitics, with no clock tree,
no repair and no hold fixing, so the 14.5 ps of margin is thin and will
move. The worst path of trial-48 ends at ``pitch_triple_q``, the registered
``3 * PITCH``. Synthesis still reports the clock out of reach
and builds ripple adders; with the ``set_max_delay`` on ``rst_n`` left out
of a private copy of the constraints it did not, which is still to be
understood. At 48 entries the block places 39,895 cells, 20% short of the
planned 50,000; the size lever is at the top of its range, so the count
stands. No run has reached routing.
