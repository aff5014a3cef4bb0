Runs
====

Each row is one run of the flow from a clean build of the named commit, at
the slow corner (SS, 0.63 V, 100 C) with the ``func`` constraints (5% derates,
10% on the macros, 40 ps setup and 8 ps hold uncertainty) and ideal clocks,
since no clock tree is built yet. Overflow and DRC need global and detailed
routing, which no run has reached, so they are blank. Area is OpenROAD's
design area (standard cells, taps and macros) at the last stage reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - entries
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - trial-32
     - dd8c095 (see note)
     - 32
     - scan stitch
     - -485.4
     - -13,171.8
     - -6.6
     -
     -
     - 15,486
   * - trial-48
     - b71c4b0
     - 48
     - scan stitch
     - +14.5
     - 0
     - -5.2
     -
     -
     - 16,274
   * - ci-cc46560
     - cc46560
     - 48
     - scan stitch
     - +1.4
     - 0
     - -4.5
     -
     -
     - 16,292

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - run
     - synthesized cells
     - registers
     - placed cells (no taps)
     - scan flops
     - utilization before growth
   * - trial-32
     - 31,968
     - 8,719
     - 34,506
     - 8,654
     - 51.8%
   * - trial-48
     - 37,588
     - 9,608
     - 39,895
     - 9,543
     - 50.1%
   * - ci-cc46560
     - 37,554
     - 9,617
     - 40,082
     - 9,552
     - 50.2%

trial-32 ran on the working tree a few minutes before commit dd8c095, while
the datapath units were still being committed, so it cannot be repeated
exactly from a commit. trial-48 is the CI flow on a clean checkout of
b71c4b0. ci-cc46560 is the CI flow on a clean checkout of cc46560, after
the ordering fixes; it lost 13 ps of margin on ``u_addr_gen.pitch_triple_q``
(the registered ``3 * PITCH``), which those fixes did not touch.

The records of the runs that decided something:

* Trial placement (trial-32 and trial-48).
