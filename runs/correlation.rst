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

The flow now extracts with one layer of context (``flow/final.tcl``). Its
worst setup slack comes within 5 ps of sign-off's and stays below it, and its
worst hold within 0.2 ps. With no context the flow would read setup 7 ps
better than sign-off, which is the unsafe side. The spread of about 7 ps
from endpoint to endpoint remains, so a path within 10 ps of a decision is
judged on sign-off's figure.

On the next layout, run6 (the RTL with DR-28 to DR-32 on the frozen outline,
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
within 1.2 ps, but the 5 ps aim is not met on this layout. The cause is
given under `Gates with inputs on one net`_.

run2's flow read its setup 20 ps better than its sign-off did, the opposite
sign. That layout (with 118 ps of clock skew) is gone and the comparison was
not repeated on it, so the cause of that gap is not known.

Gates with inputs on one net
----------------------------

run8's worst flow path was compared arc by arc between the flow's session
(three modes, both corners, its own extraction) and a session like
sign-off's (``capture`` at SS, sign-off's SPEF). Net loads agree within
0.1 fF and stage delays within about 1 ps, except at three cells that are
slower in the flow by 23 ps between them. Each is entered on an input whose
net also drives other inputs of the same cell:

.. list-table:: cells on run8's worst flow path, late delay with derate
   :header-rows: 1

   * - cell
     - input on the path
     - inputs on that net
     - sign-off, ps
     - flow, ps
   * - ``_47290_`` (``OA331x1``)
     - A1
     - A1, B1
     - 44.5
     - 49.2
   * - ``_47367_`` (``OA332x1``)
     - C1
     - A1, B1, C1
     - 52.2
     - 59.8
   * - ``_47393_`` (``AO32x1``)
     - A2
     - A2, A3
     - 55.1
     - 65.8

The router's timer counts such inputs as switching together and adds the
slower edge of a stack that turns on at once (9.8 ps before derate on
``_47393_``). Sign-off reads the library's single-input tables. run8's
netlist has 7,874 such cells and run5's 7,809, mostly ``AO32x1`` and
``OA332x1``, so the gap depends on how many of them lie on the worst paths.

To separate this from extraction, each side's SPEF was timed in the other's
session, and the flow's session was run with the router timing these inputs
one by one as well. The mean and standard deviation are of flow minus
sign-off slack at sign-off's 100 worst setup endpoints in ``func`` at SS
(``capture`` gives the same figures).

.. list-table:: run8's final database, setup at SS
   :header-rows: 1

   * - session
     - parasitics
     - inputs on one net
     - worst path, ps
     - worst setup, ps
     - mean difference (sd), ps
   * - flow
     - flow
     - together
     - +71.8
     - +71.8
     - -11.0 (7.2)
   * - flow
     - flow
     - one by one
     - +96.5
     - +91.0
     - -4.5 (1.7)
   * - flow
     - sign-off
     - together
     - +78.4
     - +78.4
     - -6.8 (6.8)
   * - flow
     - sign-off
     - one by one
     - +103.0
     - +97.2
     - -0.3 (0.9)
   * - sign-off
     - flow
     -
     - +96.5
     - +91.0
     - -4.4 (1.6)
   * - sign-off
     - sign-off
     -
     - +103.0
     - +97.2
     -

Of the 31 ps on the path, the inputs on one net account for 24.7 ps and the
extraction for 6.5 ps. The sessions themselves add nothing on register
paths, so two corners in one session, derates, case analysis and the SRAM
derate are cleared. Every net on the path is annotated on both sides.
The extraction that routed repair runs prices only 2,783 of the 42,403 nets
exactly, but a fresh extraction that prices every net reads the same +71.8 ps.

Paths from input ports differ for another reason. Their input delays count
from the register nearest the mean clock arrival, which the constraints
pick over both corners in the flow and at one corner in sign-off. At SS this
costs ten endpoints fed from ``m_axi_arready`` 2.9 ps. At FF it gives the
flow's worst hold, +11.8 ps at ``u_fill_packer.g_buffer[2].data_q[167]``
from ``scan_in[12]`` in ``shift``, where sign-off reads +18.0 ps because its
reference register has a 6.3 ps later clock. At sign-off's 100 worst hold
endpoints in ``func`` at FF the flow reads +0.0 ps on average (sd 0.9).

The final stage now times inputs on one net one by one, as sign-off does,
for its reports only (``tools/timing_report.tcl``, sourced in
``flow/final.tcl`` after the last repair). Timed that way on run8's unchanged final database, the
worst setup reads +91.0 ps against sign-off's +97.2 ps (6.2 ps apart, was
25.4 ps), every one of the 100 endpoints stays on the safe side (-7.9 to
-1.4 ps), and hold does not move. On run5's database the mean difference
goes from -5.6 ps (sd 4.0) to -3.7 ps (sd 1.0), so most of the endpoint
spread noted above comes from these cells too. The remaining 4.5 ps is the
extraction with one layer of context. With none the flow reads 8.5 ps
better than sign-off and with two layers 9.2 ps worse, so no depth closes
it. Note that the stack's slower edge is real when such inputs do switch
together, and sign-off leaves it out. Routed repair keeps the pessimistic
view, so the layout does not change with the setting. Applying it to repair
as well would stop the flow from spending cells on it, and was not tried.

On the layout of the SRAM clock lead fix (lead-4 in ``runs/sram_lead.rst``),
the first with the setting, the flow's last stage read setup +135.8 ps and
hold +13.9 ps, and sign-off (``--only slack,electrical``) +138.1 ps and
+13.5 ps. Setup is 2.3 ps apart on the safe side, and hold 0.4 ps on the
optimistic side.
