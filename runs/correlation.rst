=====================================
Flow timing against sign-off timing
=====================================

The flow repairs and reports timing on its own extraction of the routed
layout, while sign-off extracts the layout afresh and times each mode and
corner in a session of its own. Decisions taken in the flow only hold if the
two agree, so both were run on the same routed database, run5's
(``9_final.odb``), in the ``func`` mode, and compared endpoint by endpoint.

Method
------

Sign-off's side was repeated outside the sign-off run, with the libraries,
SPEF and constraints that sign-off had written for run5's ``func`` mode at SS
and FF. It gave the same worst setup slack as sign-off's report
(+171.74 ps at ``u_addr_gen.pair_sum_q[19]``), so the repetition is faithful.
From it came the 400 worst setup endpoints at SS and the 459 worst hold
endpoints at FF. The flow's side loaded the database as the final stage
does, with both corners in one session, extracted it, and read the slack at
the same endpoints. Endpoints with over 400 ps of slack were left out of the
setup figures.

What differs
------------

* Extraction. Sign-off uses OpenROAD's extractor with the platform's rules
  and sets the via resistances itself. The flow's router extracts with its
  own engine and the same rules. On run5's worst flow path
  (``u_hazard_table.super_best_q[28]`` to ``pick_entry_q[0]``) the flow's
  net capacitances were 2 to 9% higher and its data path 18 ps (1.9%) longer,
  for a slack of 158.6 ps against sign-off's 177.2 ps. Setting sign-off's via
  resistances in the flow's database changed nothing (mean -8.6 ps on the
  top 100 endpoints either way), and neither did the coupling threshold.
  The depth of surrounding layers that the engine counts did.
* Clock propagation. The clock port's wire and first buffer split their
  delay differently (18 + 100 ps against 49 + 66 ps), but the sum differs by
  2 ps, and the capture clock at the worst endpoint by 2.7 ps. Clock
  reconvergence pessimism agreed within 0.2 ps.
* Derates and corners. Both read the same constraints, so the 5% derates
  and the 10% on the SRAMs apply alike. The flow loads SS and FF in one
  session with scenes. For the fast corner that costs nothing here, since
  the design has no generated clocks, and hold agreed.

Results
-------

.. list-table:: run5's database, ``func`` mode, flow against sign-off
   :header-rows: 1

   * - flow extraction
     - worst setup at SS, ps
     - setup, mean difference (sd), 400 endpoints
     - worst hold at FF, ps
     - hold, mean difference (sd), 459 endpoints
   * - sign-off
     - +171.7
     -
     - +10.0
     -
   * - flow, default context
     - +158.6
     - -14.1 (7.4)
     - +10.3
     - +0.2 (1.7)
   * - flow, one layer of context
     - +166.7
     - -9.1 (7.0)
     - +9.8
     - -0.2 (1.7)
   * - flow, no context
     - +178.5
     - +1.9 (top 100 only)
     - +9.2
     -

The flow now extracts with one layer of context (``flow/final.tcl``). On
the next layout, run6 (the RTL with DR-28 to DR-32 on the frozen outline,
``--only slack,electrical``), the flow's last stage read setup +137.3 ps and
hold +8.1 ps, and sign-off +140.1 ps and +9.9 ps: 2.8 and 1.8 ps apart,
both on the safe side.

run8's layout (the chains ordered by clock leaf) did not hold to that. The
flow's last stage read setup +71.8 ps and hold +11.8 ps, and sign-off
+97.2 ps and +13.0 ps. At the flow's worst endpoint
(``u_hazard_table.younger_q[115]`` to ``group_best_q[92]``, ``capture`` at
SS) sign-off reads +103.0 ps. Both see the same clock arrivals within 6 ps,
but the flow's data path is 30 ps (2.9%) longer over 24 cells. The flow
stays on the safe side, by 25 ps on the worst setup path, and its hold is
within 1.2 ps, but the 5 ps aim is not met on this layout. The cause of
the larger gap on this path was not found. Its
worst setup slack comes within 5 ps of sign-off's and stays below it, and its
worst hold within 0.2 ps. With no context the flow would read setup 7 ps
better than sign-off, which is the unsafe side. The spread of about 7 ps
from endpoint to endpoint remains, so a path within 10 ps of a decision is
judged on sign-off's figure.

run2's flow read its setup 20 ps better than its sign-off did, the opposite
sign. That layout (with 118 ps of clock skew) is gone and the comparison was
not repeated on it, so the cause of that gap is not known.
