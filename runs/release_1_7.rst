Release 1.7: the scheduler's port faults and two new layouts
============================================================

Three faults at the ports of releases 1.5 and 1.6 lay in the scheduler. We
corrected the RTL once (674c555) and laid out both shipped parts anew from
it: revision C, the phone part in its outline with release 1.5's pins, and
derivative W at version 2. This record gives the faults, the bench's
changes, the layouts and the sign-off runs.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Fix
   * - ``tb_evict`` handshake before the victim's first SPILL request
     - The port raised ready whenever a tile was closed and no request was
       pending, so the handshake came at once. With eight spill records in
       flight and B held, a second handshake completed hundreds of cycles
       before its victim could send anything.
     - ``tb_evict_valid`` is registered as a waiting request, a victim is
       launched for it, and ready is high for the one cycle in which the
       packer takes the victim's first SPILL job, the first cycle that
       request is offered on ``tb_req``.
   * - A pending eviction held a CONFIG for ever and made an idle block
       refuse BIST
     - ``jobs_idle`` required no pending request, and an accepted request
       stayed pending until a victim's first SPILL request, which needs a
       closed tile.
     - A waiting request holds ``jobs_idle`` only while a closed tile is
       there for it. Nothing is accepted before the first request, so a
       BIST run leaves the request waiting.
   * - An OPEN refused at the open limit stopped its tile's spill
     - The decision tested ``hit_busy`` before ``open_full``. The stopped
       spill settled, the entry went free and the replay was refused,
       leaving the tile untracked with records in the tile buffer.
     - An OPEN at the limit that finds its tile SPILLING is refused at once
       and the spill goes on.

Bench
-----

The reference model had the old rules in it. On the corrected RTL four runs
failed before it was changed: hazards and table (the model timed the race
of an OPEN with the victim from the handshake, which used to come early),
resets (the model took its list of candidates at the handshake, after the
pick), and limits (the model stopped the spill of a tile refused at the
limit). The model now takes the victim from ``tb_req`` at the handshake,
which must outrank every tile closed at least 8 cycles before the request
started waiting, and checks on every run that a handshake comes with a newly
offered SPILL of record 0. ECO 2's bench patch was made again on the new
base, since its limits case used the old refusal.

One case for each fault was added: evict_handshake, evict_waiting and
open_limit_spill. ``make evict_bench_fault`` runs each alone on the
scheduler before the fix (``tests/cases/scheduler_before_fix.patch``), and
each fails there with its own line:

.. code-block:: text

   evict_handshake first request: handshake at edge 362, but the first SPILL request of tile 1472 was first offered at edge 370
   evict_waiting gap 0: CONFIG of register 4 not answered within 600 cycles of the release of B
   open_limit_spill: tile 3648 sent 0 of its 8 records after its refused OPEN (B released at edge 699)

The cases were first listed as three more runs. The first sign-off run of
release 1.7 (``tss_900_c`` with ``--record``, at e87d6ee) failed its design
group on that:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 64 s
           fail bench/runs: 15 runs (at most 12)

We stopped it and the CI trial beside it. The cases now follow the table
and limits runs in the same simulation, each after a reset of ``rst_n``
(d7f5759), and stay selectable alone for the fault target. The sign-off
bench of ``tss_900_c`` then passed 12 of 12 runs with 18.7 s of RTL
simulation.

Layouts
-------

Both layouts were built with ``THREADS=8``, in 4.6 minutes (revision C) and
3.6 minutes (W). A clean clone of e87d6ee rebuilt both with the same final
DEFs (md5 3f65fa73... and 93b19f72...) and W's GDS byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure, at the flow's final stage
     - revision C (c-a)
     - derivative W at version 2 (w2-a)
     - W in release 1.6 (w-a)
   * - setup slack at SS, ``func``
     - +118.2 ps
     - +119.8 ps
     - +94.9 ps
   * - hold slack at FF
     - +15.0 ps
     - +15.1 ps
     - +15.1 ps
   * - design area
     - 16,469 um2
     - 16,373 um2
     - 16,440 um2
   * - global-route overflow, router violations
     - 4 gcell edges (one track each), 0
     - 0, 0
     - 0, 0
   * - scan chains
     - 16 of 602 to 603, 62 lockup latches
     - 16 of 602 to 603, 70 lockup latches
     - 16 of 602 to 603

Revision C's revision cells drive version 3 (bits 0 and 1 from their
tie-high cells), and its 965 spare cells are all tied, since AXI_CACHE is
ordinary logic in this layout. Its 1,413 signal pins equal release 1.5's
(``make revc_pins``), and a copy of the pin file with one pin moved fails
the comparison.

Before the whole runs, sign-off's layout and timing groups alone were run on
W's layout in the 900 MHz bin (w2-900-layout, working tree of 230e683):
SIGNOFF PARTIAL with 21 groups passed, setup +113.7 ps at SS, hold +13.0 ps
at FF, IR drop 1.08% (6.8 mV), DRC 0, 29.4 mW on the workload.

Sign-off
--------

The four configurations were signed off whole by one ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_THREADS=12`` on a clean clone of
d7f5759 with an empty HOME. It found both layouts built (the same DEFs as
above), each part's feed points equal to its committed file, and exited 0
in 158.9 minutes with each part's own checks passed. A first start of the
same command on a clone outside the project's folder was stopped at once,
since its lock group could not reach the locked limits and read N/A.

.. csv-table:: Release 1.7's record runs
   :header: "run", "configuration", "verdict", "setup at SS", "hold at FF", "port registers", "IR drop", "workload power"

   "run33", "``tss_900_c``", "SIGNOFF PASS, 28 checks", "+108.7 ps", "+14.8 ps", "15.9 ps", "0.91% (5.8 mV)", "29.7 mW"
   "run34", "``tss_c``", "SIGNOFF PASS, 28 checks", "+247.7 ps", "+14.8 ps", "15.9 ps", "0.81% (5.1 mV)", "26.5 mW"
   "run35", "``tss_900_w``", "SIGNOFF PASS, 28 checks", "+113.7 ps", "+13.0 ps", "14.4 ps", "1.08% (6.8 mV)", "29.4 mW"
   "run36", "``tss_w``", "SIGNOFF PASS, 28 checks", "+252.7 ps", "+13.0 ps", "14.4 ps", "0.96% (6.0 mV)", "26.3 mW"

Each run caught 29 of 30 mutants and 17 of 20 in control logic, with
survivors 14, 90, 91 and 103. The last is the scheduler's fill-address
mutant that ``formal/fill_address_scheduler.sby`` proves harmless; it was
numbered 104 before the scheduler's lines moved. Coverage was 99.77% of
lines and 99.35% of branches, and the bench passed every gate-level run (24
of 24). From run33's report:

.. code-block:: text

   PASS  design       14 of 14 items passed, 82 s
   PASS  slack        84 of 84 items passed, 539 s
   SIGNOFF PASS tss_900_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the releases that they replace, in the 900 MHz bin:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.5 (run22)
     - revision C (run33)
     - release 1.6 W (run26)
     - W at version 2 (run35)
   * - setup at SS
     - +87.1 ps
     - +108.7 ps
     - +92.8 ps
     - +113.7 ps
   * - hold at FF
     - +14.0 ps
     - +14.8 ps
     - +14.2 ps
     - +13.0 ps
   * - port registers
     - 9.0 ps
     - 15.9 ps
     - 14.1 ps
     - 14.4 ps
   * - IR drop
     - 1.16%
     - 0.91%
     - 0.84%
     - 1.08%
   * - synthesized cells
     -
     - 35,162
     - 35,103
     - 35,581

The own checks in the same ``make signoff`` passed. Revision C: utilization
53.5%, SLVT 0%, 16 chains of 602 to 603 flops with every bit shifted
through the routed netlist, SRAM clocks 65.4 to 103.4 ps ahead of their
input registers at FF, no control output unknown after reset, every spare
tied, the revision field at version 3, 1,413 pins equal to release 1.5's,
and two streams of the final DEF giving the same GDS, each check with its
faults. W: utilization 53.2%, SLVT 0%, no pin off its edge, the keep-out
clear, chains of 602 to 603, SRAM lead 62.6 to 98.6 ps, the revision field
at version 2, IDCODE 32'h2A5B_1001 read from the routed netlist and
revision C's synthesized netlist failing that check with 3a5b0001.

Both bins' hand-off views of revision C, built from run33 and run34, passed
all 102 of their checks and caught each of their nine planted faults. W's
views from run35 and run36 passed all 99 of theirs, three fewer than at
release 1.6, because sign-off's table of this layout holds no path from an
input straight to an output in hold, and caught each of their ten faults,
the abstract opened at the phone part's corner among them.

The release runs (``--release``) run37, run38 and run39 judged the same
layouts in ``tss_900_c``, ``tss_c`` and ``tss_900_w`` at 516d6d1, which
holds the record runs' rows, and each matched all 19 recorded figures.
They ran in the clone of the record runs, on its build. Revision C's own
checks passed again. The command was stopped after run39, so ``tss_w`` has
no release run.

Unchecked
---------

* ``tss_w`` has no release run, and the release runs did not build the
  layouts again.

* The Murphi message model still takes the eviction request at the pick and
  lets an OPEN stop a spill at any open count. It was not changed and was
  not run for this release.
* On the old scheduler evict_waiting stops at its CONFIG, so the fault
  target does not reach its BIST step. A copy without the CONFIG, not kept,
  showed the start refused (13'h0004).
* The limits run's partly spilled prefetch case cannot arise under the new
  refusal, so a scheduler that reads only fully spilled tiles at the
  prefetch head is no longer caught by it.
* ``tb_evict_ready`` high while ``tb_evict_valid`` is low is not checked by
  the bench.
