===============
Ordering models
===============

Two Murphi models check the rules that keep DRAM reads behind the writes
they depend on and keep spills away from tiles in use. The message model
follows whole transactions between the core's command stream, the hazard
table, the tile buffer and the fabric. The pipeline model follows the hazard
table and the bitmap cycle by cycle, as the command front end reads and
writes them. Both are written at the smallest size at which requests
collide. The rules that they decided are listed below, and the RTL must
follow them.

The models live in ``model/`` and are checked with rumur (Debian package
``rumur`` 2025.02.02). ``make model`` turns each model into a C checker,
builds it with ``gcc -O2 -mcx16`` and runs it on two threads. It fails on
any error, deadlock, liveness failure, cover point that is never reached,
crash, or a run longer than five minutes.


Message model
=============

``model/tss_messages.m`` has one rule per message or internal step, so any
interleaving of messages is explored. A message that a state does not
expect stops the run with an assertion.

The core sends OPEN, CLOSE, RELEASE, PREFETCH and CONFIG on an in-order
command stream with one command in flight. It writes records only of tiles
whose OPEN has been answered, and closes a tile only when the tile buffer
holds every record of it, because a victim spill asks for all of them. A
core that may always send one more RELEASE hides every deadlock that the
command source could break, so the core may also stop sending until its
OPENs are answered. It does so only while the tiles it uses and opens fit
into the tile buffer together, which is its duty in the interface.

The block has the hazard table with its five states, the spill bits, the
credit count, the registered victim pick and its launch, the spill issuer
(one tb_req per record in order, stopped at a record boundary by an OPEN),
demand and prefetch fills with their credit reservation, a one-deep
prefetch queue, and the CONFIG barrier, which waits for spill and fill work
and AXI traffic. A CONFIG changes no register in the model, so it is only
a barrier message.

The tile buffer keeps the duties that the interface gives it and no more.
It grants a credit while it has a free slot and less than a whole tile is
granted and unused, and asks for a victim whenever it has no free slot. It
answers a tb_req SPILL with the record's data, discards a tile on DROP, and
takes a fill record into granted room.

The fabric has an in-order write channel and an in-order read channel (one
ID each). DRAM performs each write and each read at any time between issue
and response, so a read can overtake a write, as AXI allows.

Every record carries a version bit (latest or stale), and the model keeps
where the current copy of each record lives: in the tile buffer, on its way
to DRAM, in DRAM or on its way back.

.. list-table:: Message model sizes
   :header-rows: 1
   :widths: 24 19 19 38

   * - Parameter
     - ``messages``
     - ``messages_wide``
     - Why
   * - Tiles
     - 2
     - 3
     - Two tiles contend for room. Three tiles contend for two entries.
   * - Hazard entries
     - 2
     - 2
     -
   * - Records per tile
     - 2
     - 1
     - Two records give a record boundary and a half-filled tile.
   * - Tile-buffer room
     - 2 records
     - 2 records
     - One whole tile, so a fill and a resident tile collide.
   * - Open limit
     - 2
     - 1
     - With as many entries as tiles the limit never binds.
   * - Prefetch queue
     - 1
     - 1
     -

The second size is made from the first by ``sed`` in ``model/model.mk``.
With two entries the specification's limit of ``TILE_ENTRIES`` - 2 would
refuse every OPEN, so the wide run uses one less than the entries. That
keeps one entry that the core cannot hold open, which is the property the
specification's limit is there for.


Pipeline model
==============

``model/tss_pipeline.m`` has a single rule, one firing per ``clk`` cycle.
Its parameters are what the environment does in that cycle: a new command,
a B response or a fill completion (one commit per cycle), the next spill
record request, and a tb_evict pick of one CLOSED entry.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 12 22 66

   * - Cycle
     - Stage
     - What the model does
   * - 1
     - compare
     - Compares the tile with every entry, seeing every entry write of the
       same cycle (settle, fill completion, launch). Presents the bitmap
       read if the port is free and no update is queued.
   * - 2
     - decide
     - Acts on the registered result: answer, allocate FILLING, write
       CLOSED, or set the stop bit and wait. If a settle or fill completion
       wrote the hit entry in this cycle, the command is compared again.
   * - 3
     - bank mux
     - Registers the read data, with the write-back of the cycle before
       forwarded in place of the macro's word.
   * - 4
     - select
     - Takes the tile's bits. No bit set answers the OPEN.
   * - 5
     - address
     - Holds no table state.
   * - 6
     - read address
     - Issues the fill records.

The bitmap is one macro word shared by all tiles. It has the wrapper's
timing (a request captured at the end of its cycle, performed at the end of
the next, data valid the cycle after), an update queue of two, and
read-modify-write in which the write-back goes out two cycles after its
read. A lookup and an update read may not start in a write-back cycle. The
victim pick is registered and launched in the next cycle if the entry is
still CLOSED, seeing the decision written in that cycle. A command that
waits on a SPILLING or FILLING entry is compared again from cycle 1 once the
entry settles. A spill settles in the cycle its last B is committed and its
bit update is queued.

The model runs with three tiles, three entries and two records per tile.
A ghost copy of the spill bits is set when a B is committed and cleared
when a fill completes.


What the models check
=====================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Property
     - Message model
     - Pipeline model
   * - Ownership
     - Every record is in exactly one place. A spill asks only for a record
       that the tile buffer holds, and never for a tile in use. A fill never
       lands on an occupied slot, and a DROP never discards a record in use.
     - A spill never takes a record of a tile in use. A tile in use has no
       record away.
   * - Data
     - A fill returns the latest version. An OPEN is answered only when the
       tile buffer holds the latest version of every record.
     - The bits selected in cycle 4 equal the ghost bits. The macro equals
       the ghost bits whenever no update is in flight.
   * - Order
     - No read is issued while a write of the same record is outstanding.
     - The same, checked at cycle 6.
   * - Deadlock
     - No state without a way on, and from every state some continuation
       answers every pending OPEN and CONFIG.
     - No state without a way on, and from every state some continuation
       answers every pending OPEN.

The liveness check is rumur's: from every reachable state, some path
reaches a state with no OPEN pending. It is not a check under fairness, so
a schedule that starves one request forever is not reported.

Cover points show that the collisions actually happen, for example an OPEN
that stops a spill, a demand fill waiting for credits beside a prefetch
fill, a picked victim that is opened again, a launch that yields to a
decision in its cycle, and a read that takes the forwarded write-back.


Runs
====

The figures are from ``make model`` run from an empty build folder, with
the checker's own count and time. Across our runs the times varied by up
to about 20% with the load of the machine, and the counts not at all. The
slowest whole run took 3 minutes 59 seconds.

.. list-table::
   :header-rows: 1
   :widths: 30 24 20 26

   * - Run
     - States
     - Time
     - Result
   * - ``messages``
     - 592,212
     - 22 s
     - no error
   * - ``messages_wide``
     - 814,030
     - 27 s
     - no error
   * - ``pipeline``
     - 1,135,715
     - 125 s
     - no error

The whole target took 3 minutes 24 seconds with the C compiles, and
``make model-faults`` found all fourteen planted faults. CONFIG and the
waiting core added 42% to the states of ``messages`` and 27% to those of
``messages_wide``.


Rules that the models decided
=============================

Each rule below was needed for a model to pass, and each has a
counterexample that shows what happens without it.

1. A victim pick is launched only if its entry is still CLOSED in the
   launch cycle. When the launch and a command's decision fall in one
   cycle, the launch yields. A refused launch leaves the tb_evict request
   pending, so the next CLOSED tile is spilled instead (MSG-1, PIPE-2).
2. A SPILLING entry is never a victim candidate (MSG-2).
3. An OPEN that hits a FILLING entry, demand or prefetch, waits and is
   replayed when the fill settles (MSG-3).
4. A demand or prefetch fill reserves credits for all its spilled records
   before its first read. A prefetch takes its entry only together with
   those credits and waits at the queue head holding nothing (MSG-4,
   MSG-5).
5. While a demand fill waits for credits, a later OPEN waits behind it,
   but CLOSE, RELEASE and PREFETCH pass it. Otherwise a tile buffer whose
   room is held by an open tile deadlocks, because the command that would
   free the room cannot enter (MSG-6).
6. A RELEASE holds the command stream until the tile buffer has accepted
   its DROP on tb_req. Otherwise an OPEN of the same tile, answered at once
   because no bit is set, lets the core write records that the late DROP
   then discards (MSG-7).
7. The open count never passes the limit, so an OPEN that hits a CLOSED
   or SPILLING entry is refused at the limit like a miss, and a spill is
   not stopped by it. If the count could pass the limit, a miss checked for
   equality with it would wait for a victim that cannot exist (MSG-8).
8. A command that waited on a SPILLING or FILLING entry is replayed from
   its compare, with a new bitmap read (PIPE-1).
9. The write-back of a read-modify-write is forwarded into a read whose
   data arrives in the next cycle, whether that read is a lookup or another
   update (PIPE-3).
10. A lookup starts only when no bitmap update is queued and none is
    committed in the same cycle. A spill may then settle in the cycle its
    last B is committed (PIPE-4).
11. A CONFIG waits for spill and fill work and AXI traffic, but not for a
    demand fill waiting for credits. Otherwise the RELEASE that would free
    its room waits behind the CONFIG (MSG-9).
12. The tile buffer asks for a victim whenever it has no free slot. A tile
    buffer that asks only to place a record of the core never evicts the
    closed tile whose room a waiting demand fill needs (MSG-10).

Rules 5 and 6 came from MSG-6 and MSG-7 and changed the design after the
plan. Both are now in the RTL. For rule 5 the scheduler parks a demand OPEN
that is short of credits in a one-deep credit-wait slot and lets the stream
go on. For rule 6 the spill packer reports to the scheduler each DROP that
the tile buffer accepts, since its completions cover SPILL jobs only, and
the scheduler holds the stream behind a RELEASE until that report.

The RTL's rule 5 differs from the model's in two details. The model holds
every later OPEN while a demand fill waits for credits, and the RTL holds
only a later OPEN that needs credits, so an OPEN of a tile that is open,
closed or has nothing spilled passes the parked one. And the model holds a
later OPEN before it takes an entry, while the RTL finds out that the OPEN
needs credits only after its bitmap read, so the waiting OPEN already holds
its entry as FILLING. Neither detail is checked by the models.

The corrected scheduler of release 1.7 differs from the message model in
two more places, which the models did not decide and which are not changed
in them. The model's tile buffer has its eviction request taken when the
victim is picked, before the victim's first SPILL request, which is the old
handshake. The RTL completes the ``tb_evict`` handshake in the first cycle
in which that request is offered on tb_req, and a request that waits for a
closed tile holds nothing else. The model's CONFIG does not wait for such a
request either, and the model has no BIST. The model's OPEN of a SPILLING
tile also stops the spill and waits at any open count, which is the old
rule, while the RTL refuses it at the limit at once with OPEN_LIMIT and lets
the spill finish (the SPILLING part of rule 7). With the old rule the
replayed OPEN is refused and the tile is left untracked with records in the
tile buffer. Neither model checks that a tile without an entry holds no
record in the tile buffer, so the old rule passes ``make model``. The bench
checks these corrections in its evict_handshake, evict_waiting and
open_limit_spill runs.


Counterexamples
===============

Each planted fault below gave the counterexample named, and each has
become a case for the bench. The numbered steps are in
``tests/cases/ordering_counterexamples.txt``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 48 10 16

   * - Case
     - Model, fault
     - What goes wrong
     - Review
     - Bench
   * - MSG-1
     - messages 1
     - A is picked, the OPEN of A is answered, and the launch goes ahead.
       The tile buffer is asked to spill a tile in use.
     - DR-01
     - the hazards run
   * - MSG-2
     - messages 2
     - A spilling tile is picked again. The second spill asks for a record
       that has already left the tile buffer.
     - DR-01
     - the hazards run
   * - MSG-3
     - messages 3
     - An OPEN is answered while a prefetch of the tile still has a record
       in DRAM.
     - DR-03
     - the hazards run
   * - MSG-4
     - messages 4
     - A prefetch holds an entry but no room, the OPEN of the tile waits on
       it, and the room is held by a tile that is open.
     - DR-05
     - the limits run
   * - MSG-5
     - messages 5
     - A read issued without credits returns into a full tile buffer and
       stalls the read channel.
     - DR-05
     - the limits run
   * - MSG-6
     - messages 6
     - A demand fill waiting for credits holds the stream, so the RELEASE
       that would free room never enters.
     - DR-26
     - the hazards run
   * - MSG-7
     - messages 7
     - RELEASE A, then OPEN A is answered and written before DROP A reaches
       the tile buffer.
     - DR-27
     - the hazards run
   * - MSG-8
     - messages_wide 8
     - An OPEN that hits CLOSED passes the open limit, and the next miss
       waits for a victim that cannot exist.
     - DR-12
     - the limits run
   * - MSG-9
     - messages 9
     - Tile 0 is open and holds room, and the OPEN of spilled tile 1 waits
       for credits. A CONFIG behind it waits for that OPEN, so the RELEASE
       of tile 0 cannot be sent.
     - DR-29
     - the hazards run
   * - MSG-10
     - messages 10
     - Tile 0 is closed and fills the tile buffer, and the OPEN of spilled
       tile 1 waits for credits while the core waits for its answer. The
       tile buffer has no record of the core to place and asks for no
       victim.
     - DR-28
     - the limits run
   * - PIPE-1
     - pipeline 1
     - An OPEN that stopped a spill resumes with its old bitmap read and
       misses record 0.
     - DR-02
     - the hazards run
   * - PIPE-2
     - pipeline 2
     - The launch misses the decision of its own cycle and spills a tile
       that was just answered.
     - DR-01
     - the hazards run
   * - PIPE-3
     - pipeline 3
     - Two B responses in consecutive cycles update one word, and the
       second write-back drops the first bit.
     - DR-02
     - the hazards run
   * - PIPE-4
     - pipeline 4
     - A lookup takes the port ahead of the last B's queued update and
       misses its bit.
     - DR-02
     - the hazards run

MSG-6 and MSG-7 were not cases of the plan's design review. The models
found them, and they are recorded as DR-26 and DR-27. MSG-6 is a variant of
DR-05 in which the stream, not the read channel, is held. Both are fixed in
the RTL by rules 5 and 6 and are cases of the bench's hazards run. The
testbench document lists which parts of MSG-6 the bench drives.

MSG-9 and MSG-10 were added to the message model after a review of those
fixes had found DR-29 and DR-28. Both end in a deadlock with their faults
planted. Rule 11 is in the RTL, and rule 12 is a duty that the interface
gives the tile buffer. The bench drives both with a tile buffer that has
room of its own and keeps only its written duties.

The faults are kept in the models behind the constant ``FAULT``, which is 0
for the rules as specified. ``make model-faults`` sets each value in turn
in a copy under ``build/model/faults/``, runs it, and fails if any of them
passes. To see one trace, set ``FAULT`` in a copy of the model and run
rumur with ``--counterexample-trace full``.


What the models leave out
=========================

- AXI error responses, the failed-record table and DATA_ERROR answers.
- Configuration registers and the refusal rules. A CONFIG is a barrier
  message only.
- Record sizes. Every record takes one credit.
- The victim order by distance and age. Any CLOSED entry may be picked,
  which covers every order.
- In the message model, entry exhaustion with two records per tile. The
  wide run covers it with one record per tile. A run with three tiles of
  two records each had not finished after ten minutes.
- In the pipeline model, prefetch, credits, RELEASE and the open limit,
  which the message model covers, and the free-entry search, since it has
  as many entries as tiles.
- Liveness under fairness, as noted above.
- The two details in which the RTL's credit-wait slot differs from rule 5,
  as described under Rules that the models decided.
- The ``tb_evict`` handshake at the victim's first SPILL request and the
  refusal at the limit of an OPEN that hits a SPILLING entry. The message
  model still has the old handshake at the pick and the old stop of the
  spill, as described under Rules that the models decided.
- In the pipeline model, the exact cycles of the RTL after the bitmap bits
  (job choice, address add, job handshake into the AR register). They hold
  no table state, and the model has a single address stage for them.
