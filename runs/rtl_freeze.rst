RTL freeze
==========

The RTL is frozen at commit 46e4815 ("Build the reset synchronizer's test
bypass from kit cells"), the last change that the first whole sign-off runs
asked for. From here an RTL change needs a reason from a report, a review or
a failing test, named in its commit message.

What the freeze rests on
------------------------

The routed layout of run5 (commit 97eaed9 with the chain trace fix after it)
passes, on that RTL, every bench run in the simulator and in gate-level
simulation of the synthesized and routed netlists, coverage (99.88% of lines
and 99.87% of branches), the mutants check (29 of 30 and 16 of 20),
equivalence of the routed netlist with the synthesized one and with the RTL,
structure and crossings. The sign-off record of run5 is in
``first_routed.rst``.

Areas for the outline
---------------------

The project's layout check (``make check_layout_final``) on the routed DEF
of run5 gives:

.. list-table::
   :header-rows: 1

   * - figure
     - run5
   * - standard cells with taps, no fill or decap
     - 6,531.2 um2
   * - macros
     - 9,735.6 um2
   * - core less the keep-out
     - 31,631.7 um2
   * - outline
     - 164.16 x 205.20 um
   * - utilization
     - 51.4%

The floorplan sized this outline from the synthesized area with 16% of cell
growth. The routed cells came out at 6,531 um2, so 53% needs a core of
30,692 um2 less the keep-out. On the floorplan's grid (die width a multiple
of 2.16 um, height in whole rows, height 1.25 times width, 2.16 um core
margin) that is a die of 162.00 x 202.50 um, which gives 52.9%. The outline
is frozen there once the next whole run on it has passed the same checks.
