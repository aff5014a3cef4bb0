=====================
Asabra-TSS testbench
=====================

The top-level testbench ``tss_tb`` drives the block through its ports only.
It instantiates ``tss`` once as ``dut`` with its default parameters, and
surrounds it with a tile-buffer model, an AXI4 slave memory, a command
driver and a TAP driver. Every transfer that completes at a port is handed
to a reference model, which was written from the specification and the
interface description and not from the RTL. The model decides whether the
transfer was allowed and what it must carry. A run ends with ``BENCH PASS``
as its last line, or with ``BENCH FAIL`` after the errors found.

.. list-table:: Files
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/tss_tb.sv``
     - The top: clocks, resets, the partner models, the monitor, the command
       and TAP drivers.
   * - ``tb/tss_tb_runs.svh``
     - The runs, included into ``tss_tb``.
   * - ``tb/tss_tb_checks.svh``
     - Port rules checked at every edge, included into ``tss_tb``.
   * - ``tb/tss_ref_model.sv``
     - Package ``tss_ref_model_pkg``: address map, beat order, the data
       pattern and the reference model class.
   * - ``tb/tss_fault_pkg.sv``, ``tb/models/``
     - Macro models with a stuck bit that a run can place.

Structure
=========

Every port is sampled at the rising edge of ``clk`` in one monitor process,
which hands the transfers of that edge to the model in a fixed order:
command, eviction, tile-buffer request, spill beat, AW, W, AR, B, R, fill
beat, answer and credit. AR comes before B, so a read issued in the cycle
of its own write response is caught. The partner models then choose what
they drive for the next edge. The command driver changes ``cmd_valid`` and
``cmd_data`` at falling edges and learns of its handshake from the monitor,
so test code never races a rising edge. The TAP driver changes ``tms`` and
``tdi`` at falling edges of ``tck`` and samples ``tdo`` at rising edges.

The clock period comes from ``+period_ns`` (1.25 ns if absent) and ``tck``
runs at 20 ns, offset by 0.3 ns so that the two clocks never share an edge.
A run can stretch one half period of ``tck``, to stop it for a while or to
move its phase against ``clk``. The stretch is a multiple of 0.625 ns, which
keeps the edges apart.
Random choices come from a xorshift generator seeded by ``+seed`` (1 if
absent), so a run repeats exactly in any simulator. A watchdog ends a run
with ``BENCH FAIL`` when it passes its cycle limit, and every wait inside a
run has its own limit.

Reference model
---------------

The model keeps the state that the ports let us see: the configuration
registers, a view of each tile's entry (free, open, closed, spilling,
filling by demand or by prefetch), the spill bits with the pixel and scratch
counts, the DRAM image (which version of each record was written where),
the tile buffer's contents, the failed-record table, the sticky error
status, the credits granted, used and reserved by fills, the RELEASEs whose
DROP is still owed, and the answers still owed. Commands are applied in
stream order at their handshake, which is the order in which the block
carries them out. An OPEN parked for credits has already taken its entry,
so the commands that pass it find its tile filling. The model takes an OPEN
whose tile is filling for a demand OPEN with no read issued yet to be
parked, and lets a CONFIG pass it. The same holds for an OPEN that stopped
the spill of its own tile and then found no room, since the model settles
such a spill only at the OPEN's first read. An OPEN at the open limit is
refused at once with its OPEN_LIMIT error, also when its tile is spilling,
and that spill goes on to its end.

A handshake on ``tb_evict`` comes with the first SPILL request of its
victim, so the model takes the victim from ``tb_req`` in that cycle and marks
it spilling there. The block picks the victim out of sight, at some cycle
after the request started to wait. The model therefore ranks the victim
against the tiles that were closed at least 8 cycles before that start and
are still closed. A SPILL request that starts a spill with no handshake is
the block's own eviction, and it must follow an OPEN that found no free
entry. An OPEN of the victim taken at most 8 cycles before the handshake may
reach the block too late to stop the spill (six cycles were seen in the
hazards and table runs). The model then lets the spill go on and expects the
OPEN to read the tile back.

.. list-table:: Checks at each transfer
   :header-rows: 1
   :widths: 22 78

   * - Transfer
     - Checked
   * - Eviction handshake
     - It comes in the first cycle in which a SPILL request of record 0 is
       offered on ``tb_req``. The victim was closed and ranks first by
       distance, then by age, among the tiles closed at least 8 cycles
       before the request started to wait.
   * - SPILL request
     - A spill starts at record 0, after an eviction handshake or for an
       OPEN that found no free entry. Records come in order 0 to 7 with the
       configured size, and a spilling tile never starts again at record 0.
   * - DROP request
     - A RELEASE asked for it, and DROPs come in the order of their
       RELEASEs. Until the DROP is taken the block takes at most one further
       command (its input buffer) and answers no command behind the RELEASE.
       The interface does not count a PREFETCH, which never waits, but the
       model counts it, so the check is stricter than the interface. The
       runs pass with the stricter count.
   * - AW and W
     - Address from the address map, length, ID 0, size 5, INCR, cache and
       protection, 32-byte alignment and no 4 KB crossing. Each W beat is
       the raster beat that the Morton order puts there, with all strobes
       and ``wlast`` on the last beat only.
   * - B
     - Sets the record's bit whatever the response. A response other than
       OKAY raises a WRITE error and fills the failed-record table, or sets
       ``cmd_err_lost`` when it is full.
   * - AR
     - The address was written and its B has returned, the record is
       spilled and not already being read, the tile is being opened or
       sits in the prefetch queue untracked, records of a tile come in
       ascending order, at most four prefetched tiles fill at once, and the
       room of every read so far was granted on ``tb_credit``. At the first
       read of a fill, the room granted and not yet used or taken by another
       fill covers every spilled record of the tile.
   * - R
     - The first response other than OKAY in a burst raises a READ error.
   * - fill beat
     - Tile, record and data of every beat in raster order, ``tb_fill_last``
       on the last beat only, and ``tb_fill_error`` set exactly when the
       burst had a bad response, the write had failed or ``cmd_err_lost`` is
       set. Data is not compared for a record whose write failed.
   * - OPEN answer
     - REFUSED exactly at the open limit. Otherwise no bit of the tile is
       left set, no write of it is outstanding, the tile buffer holds all
       eight records, and the status is DATA_ERROR when one of its own
       fills was flagged.
   * - CONFIG answer
     - No spill or demand fill in flight, no answer owed to an OPEN ahead
       of it unless that OPEN is parked, and OK or REFUSED by the legality
       and refusal rules.

Besides these, the monitor checks at every edge that a valid driven by the
block (AW, W, AR, ``tb_req`` and ``tb_fill``) stays high with a stable
payload until its handshake, through BIST runs as well, and at every
edge and just after ``rst_n`` falls that no valid or ready output of the
block is high while ``rst_n`` is low. The error outputs, ``cmd_err_lost``
and ``cmd_pf_dropped`` are compared with the model at quiet points, since
their timing is not fixed.

Between answers the monitor checks that ``cmd_rsp_opcode``,
``cmd_rsp_tile`` and ``cmd_rsp_status`` still hold the last answer, or 0
when no answer has come since ``rst_n``, as the interface requires.

Where the interface description leaves an outcome free, the model accepts
either outcome. An OPEN taken within a few cycles of the pick of its own
tile may find the tile open or spilling. How many records a stopped spill
leaves in DRAM is free, and the model then expects exactly those records to
be read back. Whether a PREFETCH or an OPEN claims a tile first is free, and
an OPEN that joined a prefetch is answered OK.

Prefetch queue
~~~~~~~~~~~~~~

The model keeps the prefetch queue in packet order, with the edge at which
each packet was taken. A packet is known to be queued when the entries that
may still be in the queue leave room for it. An entry has left the queue
once it or an entry behind it has been read. Any other packet stays
undecided until the next quiet point. There the rise of ``cmd_pf_dropped``
since the last quiet point must not exceed the number of undecided packets.
They are then taken as queued when the counter has not moved, as dropped
when it rose by exactly their number, and as unknown otherwise. Once the
counter has stopped at 255, every later packet is unknown.

A quiet point is an edge at which every answer has been given, nothing is
in flight on any port and no port has moved for 24 cycles. An eviction
request may still be waiting there, but only while no tile is closed, and a
run must end with none waiting. The bench goes
on waiting there while the model holds a queued PREFETCH that the block
owes. A PREFETCH is owed when its tile is untracked with records spilled
and has been so since 24 cycles before the packet was taken, because the
block then had no reason to skip it at the head. An entry whose tile was
tracked or had no spilled record at some edge in that time may have been
skipped and is never owed, which covers an OPEN or RELEASE of a queued tile
and a tile that is read in by an earlier entry. The owed entry is excused
while a tile ahead of it, still untracked and spilled, may hold the head.
That is the case when no table entry is free, when the credits granted and
not used fall short of its spilled records, when an OPEN is parked for
credits, or when four prefetched tiles are filling. If the block has not
read the tile in when the wait reaches its limit, the run fails with a line
such as::

   DR-05 prefetches: PREFETCH of tile 2304 taken at edge 9869 never read in,
   with the tile free and records 11111111 spilled since edge 8302 and room granted

The 24 cycles cover the gap between the last B of a spill, where the model
frees the tile, and the settle of the entry in the block. A PREFETCH taken
in that gap can meet the tile still spilling and be skipped. The check runs
at the end of every run as well, after the last quiet point. A reset or the
end of a BIST run empties the model's queue, as it empties the block's.

The check fails on faults planted in a copy of the scheduler. One that pops
the queue head instead of reading it fails the hazards run at the quiet
point after DR-05 with the line above. One that does so only for tiles with
an odd index fails the limits run where the queue drains, with ``PREFETCH of
tile 4673 taken at edge 27184 never read in``. A copy of the queue that
counts every packet on ``cmd_pf_dropped`` fails the hazards run with
``cmd_pf_dropped rose from 0 to 1, with 0 PREFETCH packets that might not
have fitted in the queue``.

The limits run used to prefetch a tile that was only partly spilled, made by
an OPEN at the open limit that stopped the spill of its tile and was refused
at its replay. Since the scheduler fix for the open limit, such an OPEN is
refused at once and the spill goes on, and a spill that an OPEN below the
limit stops is always read back by that OPEN. An untracked tile with some of
its records in DRAM and the rest in the tile buffer can therefore no longer
arise at the ports. The limits run now prefetches the tile whose spill went
on past the refused OPEN, with all eight records in DRAM, and a scheduler
that skips every head whose spill bits are not all set is no longer caught
there (see What is not covered).

Tile buffer
-----------

Beat ``i`` of record ``r`` of tile ``t`` carries a 256-bit pattern that
names the tile, the record, the raster index and a version number in its
low 64 bits, and a hash of these in the rest. The core's writes are
modelled by a new version for every record of a tile at each CLOSE, so a
stale copy in DRAM or in the tile buffer shows as a wrong version. A record
leaves the tile buffer when it is requested for a spill and returns with
its last fill beat.

The tile buffer takes requests at once, or, in the hazards run, only one
record ahead of the record it is sending, so that an OPEN can stop a spill.
It raises ``tb_evict_valid`` for as many evictions as the run asks for. It
grants a credit at each edge while its budget lasts and while less than
240 KB are granted and not yet read, and never in the first two edges after
``rst_n`` rises. In stall mode ``tb_req_ready`` and ``tb_fill_ready`` drop
at random and spill beats come with random gaps.

For DR-28 and DR-29 a run can give the tile buffer a size of its own. It
then grants and evicts by itself and keeps exactly the two duties of the
interface (section Credits), and nothing more. Its held room is the model's
records in the tile buffer plus the records requested for a spill whose
last beat has not been sent, and its granted room is counted from
``tb_credit`` down to each record's last fill beat. It grants at each edge
while it has free room and less than one whole tile is granted and unused.
It raises ``tb_evict_valid`` when it has no free room, no spill record on
its way out and no eviction of its own waiting for its first SPILL request,
and holds it until the handshake. In this mode every answer must come
within a bound of its command's handshake, checked at every edge. A run
stops the mode at a quiet point once any eviction it asked for has been
served.

.. list-table:: Answer bounds
   :header-rows: 1
   :widths: 14 18 68

   * - Run
     - Bound
     - Worst case it covers
   * - limits
     - 4,000 cycles
     - With 4 KB records, a victim's spill of 1,024 beats, then the OPEN's
       own fill of 1,024 beats, and the pipelines of both, about 2,200
       cycles without stalls.
   * - hazards
     - 3,000 cycles
     - With 2 KB and 1 KB records, a DROP, then a fill of 384 beats under
       random stalls of the tile buffer and the fabric.

AXI memory
----------

The slave stores W data at the burst address and answers reads from it, or
with ``0xDEADBEEF`` words where nothing was written. Bursts pair with their
AW in order, so W may come before AW. It answers B two cycles after the
last W beat and R three cycles after AR, one beat per cycle, or in stall
mode with random ready and valid gaps and latencies. A run can hold B or R,
hold ``wready`` or ``arready`` low, and replace the response of a chosen B (or of every B)
or of a chosen beat of a chosen read burst with SLVERR or DECERR. A write
answered with an error is not stored.

Runs
====

Each run starts with both resets and waits for ``cmd_ready``, which rises
when the bitmap clear ends. It ends with every answer given, every transfer
complete and every tile released.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - Run
     - What it does
     - Review cases
   * - workload
     - Three phases with record sizes (pixel, scratch) of 4 and 1 KB, 2 and
       4 KB, then 1 and 2 KB, changed only with the table empty. Each phase
       spills four tiles, makes four others resident, then evicts the four
       residents while opening the four spilled tiles, with 64 PREFETCH hints
       for tiles that have nothing spilled. Nothing stalls.
     - DR-06, DR-22
   * - latency
     - Ten tiles of 1 KB records, spread over the four bitmap macros, are
       spilled, and each is opened alone with credits already granted.
     - DR-23
   * - hazards
     - With random stalls: an OPEN parked for credits with CLOSE, RELEASE,
       a second OPEN and a CONFIG behind it (see Ordering cases). With the
       tile buffer of its own room full of two open tiles, an OPEN of a
       spilled tile, a CONFIG and a RELEASE of one open tile. No credits
       while a demand OPEN waits behind three queued prefetches, then
       exactly its room. A prefetch short of room while a demand OPEN needs
       the same room. Six tiles with
       distances 10, 200, 50, 200, 255 and 3 evicted four at once, then two.
       An OPEN after each record of a spill. An OPEN at four points of a
       prefetch. The same tile opened twice. An OPEN at eight offsets around
       the pick of its own tile. An OPEN at twelve offsets around the last
       B of a spill, whose eight B responses come back to back on one bitmap
       word. RELEASE then two OPENs while the spill side is held. RELEASE of
       a spilled tile, then OPEN, a new spill and a fill of the new data.
     - DR-01, DR-02, DR-03, DR-05, DR-20, DR-22, DR-26, DR-27, DR-29;
       MSG-1, MSG-2, MSG-4 to MSG-7, MSG-9, PIPE-1 to PIPE-4, MSG-3 in
       part
   * - config
     - With random stalls: fourteen illegal packets, each refused with a
       CONFIG error. A round trip through DRAM under the old map, then new
       bases, pitch and sizes and a round trip under the new map. A packet
       arriving in mid-spill (refused once the spill has left scratch
       records) and in mid-fill (applied once the records are back). Base,
       pitch and size changes with records spilled, then with one tile
       tracked.
     - DR-04, DR-07, DR-21
   * - errors
     - Without stalls and with 1 KB records, a CLOSE of a tile that is not
       open at 40 offsets from the first fill beat of another tile and from
       its first W beat, and an OPEN at the open limit at 40 offsets from
       the first fill beat. A record commits about every 32 cycles, so one
       offset of each puts the front end's decision on a job's commit, and
       every error must still be held. A PREFETCH of a spilled tile at 40
       offsets from the first fill beat of another tile, so that one offset
       puts the prefetch's issue step on a commit (see Coverage). An OPEN of
       the prefetched tile follows the prefetch's first read and must be
       answered with no read of its own, after exactly eight reads of the
       tile. Then, with random stalls: PROTOCOL
       errors from a CLOSE of an unopened tile and two unknown opcodes.
       SLVERR and DECERR on a B and on an R beat, each followed by the fill
       and the answer. A READ error behind an uncleared WRITE error. Eight
       failed writes that fill the table, a ninth that sets
       ``cmd_err_lost``, and the fills that follow.
     - DR-11, DR-25
   * - limits
     - First the tile buffer of its own room, 64 KB with 4 KB records.
       Open A and closed B fill it, no room is granted, and the OPEN of
       spilled C is parked until the tile buffer evicts B. The same tile
       buffer at 96 KB then takes 300 random OPEN, CLOSE, RELEASE and
       PREFETCH commands on eleven tiles, from a core that holds at most two
       tiles open or opening and opens a tile it writes afresh only into
       free room. Then an eviction asked with no closed tile, which waits
       for a CLOSE. ``MAX_OPEN`` tiles open, then OPENs of an unknown and of a closed
       tile, both refused. An OPEN at the limit of a tile whose spill has
       started, refused at once, with the spill going on to all eight
       records, and the tile then prefetched and left alone. A full table
       with no closed entry (open tiles, spills whose B is held, a second
       victim picked that cannot send its first record, a prefetch whose R
       is held): an OPEN waits, the command behind it is not taken, and when
       the prefetch finishes the waiting OPEN evicts that tile. An OPEN that overflows
       into a closed victim. A full prefetch queue behind a head that waits for an
       entry: two packets dropped, then the count stops at 255, then the
       head fills once an entry is freed. Grants up to 300 KB unused, of
       which the block keeps 255 KB: after 252 KB of fills the next OPEN
       waits until 9 KB more are granted.
     - DR-12, DR-28; MSG-8, MSG-10
   * - resets
     - With random stalls and random commands: ``rst_n`` alone twice, at a
       random cycle and phase, with an OPEN offered from the middle of the
       reset, ``trst_n`` alone in traffic, and both together. ``rst_n``
       once with ``test_mode`` low and once with it high, where the bypassed
       synchronizer must end the bitmap clear exactly two edges earlier.
       Then ``rst_n`` in each of the four ``clk`` cycles after the TAP
       writes start, and
       ``trst_n`` at four ``tck`` offsets around the run's done, with a stuck
       bit placed. Last, ``rst_n`` at four random offsets around the end of
       a run (see BIST start and status).
     - DR-08, DR-09, DR-10, DR-31
   * - bist
     - TAP paths first: an instruction scan and IDCODE and status reads
       paused part way and before Update, scans that go from Capture
       straight to Exit1, and the bypass register under EXTEST,
       SAMPLE/PRELOAD, an unused code and BYPASS. ``tdo`` must read 0 in
       every state passed outside Shift-IR and Shift-DR. Then a start while
       a spill is in flight (refused). A clean run. The start
       bit is then written from 1 to 0, which must start nothing
       (``cmd_ready`` stays high for 3,000 cycles and the status still
       reads done with every pass bit), and from 0 to 1, after which the
       next status read must show running. ``trst_n`` with ``tck``
       stopped, a start with a DROP held, and the start swept around a
       CONFIG and a RELEASE (see BIST start and status). A stuck bit in one
       macro of each type. ``rst_n`` after a failing run, in mid-run, then
       ``trst_n`` in mid-run and after a run. Last, ``rst_n`` around the
       end of a run.
     - DR-09, DR-10, DR-24, DR-30, DR-31, DR-32
   * - mapping
     - With 1 KB records, a round trip through DRAM under each of six
       pitches (``0xFFFF8000``, ``0x55550000``, ``0xAAAA8000``,
       ``0x96968000``, ``0x800000`` and ``0x18000``) for tiles in rows
       0, 85, 42, 127, 27 and 100. These rows put every base-4 digit value
       at every digit of the row number, and the pitches set every bit of
       the row product's multiples, three times the pitch included. A
       96 KB pitch is shorter than one row of records, so only row 127 is
       used with it.
     -
   * - table
     - With one tile open throughout, an eviction is asked just before the
       OPEN of its only closed tile, at eight offsets. Where the OPEN wins,
       the eviction stays owed, and no open tile may be spilled for it. A
       spill stopped by an OPEN leaves a partial fill, after which a
       PROTOCOL error must still carry record 0. A prefetch is held on
       ``arready`` while an OPEN of another spilled tile overtakes it, and
       the prefetch's first read returns SLVERR: the OPEN is answered OK.
       This is done four times, with 0 to 3 tiles held open beforehand so
       that the OPEN's tile takes a different entry each time. An OPEN
       right behind a CLOSE of its tile, and an OPEN of a tile issued from
       8 beats before to 5 cycles after the last fill beat of its prefetch,
       at 14 points. Then all 48
       entries hold closed tiles, and every tile is opened and closed
       again, with no transfer on ``tb_req``, AW or AR. Last, the victim
       order across the pick tree: forty tiles opened into an empty table
       take entries 0 to 39, and ten pairs of them are closed at chosen
       entries and distances before one eviction each. The pairs have equal
       distances in one group, across two groups and across two
       supergroups, and distances that differ in bit 7. The eviction must
       spill the larger distance, or the earlier close of two equal ones.
     - DR-12
   * - table, then evict_handshake
     - One tile closed and an eviction asked 20 cycles later. The handshake
       must come in the first cycle in which the tile's first SPILL request
       is offered. Then two tiles closed with B held. The first victim's
       eight records fill the spill records in flight, so a second request
       must see no handshake for 500 cycles, and then get it with its
       victim's first SPILL request, offered only after B is released. The
       three tiles are read back at the end.
     -
   * - table, then evict_waiting
     - With 1 KB records, tiles V1 and V2 closed at distances 255 and 200,
       and B held. The first request spills V1, whose eight records fill the
       spill records in flight, and a second request picks V2, which cannot
       send. An OPEN of V2 must be answered OK with no SPILL of V2, and a
       CONFIG of register 4 sent 0 to 37 cycles after it must be answered,
       with ``cmd_ready`` high, within 600 cycles of the release of B. The
       request keeps waiting, and a tile closed for it ends each step. After
       the last step V1 and V2 are released with the request still waiting,
       and 200 idle cycles later a BIST start must read running, and the
       run must pass with ``tb_evict_ready`` low throughout. The next tile
       closed then completes the waiting request.
     -
   * - limits, then open_limit_spill
     - With 1 KB records, ``MAX_OPEN`` tiles open, then V1 and C closed
       at distances 255 and 200 and B held. The first request spills V1,
       and a second request picks C, which cannot send. Two more OPENs fill
       the open limit and the table. An OPEN of C must be refused with
       OPEN_LIMIT within 32 cycles while B is held. Once B is released all
       eight SPILL requests of C must follow, the waiting request's
       handshake with the first. After a RELEASE, a tile closed then must
       stay closed, since no request waits. C must be free with every record
       in DRAM and none in the tile buffer, and its next OPEN must be
       answered after eight reads.
     -

The hazards and resets runs are also listed with a second seed, so the
stall patterns and the reset points differ. Sign-off takes twelve runs at
most, so the three eviction cases are not runs of their own. The table run
goes on, after a reset of ``rst_n``, with evict_handshake and then, after
another, with evict_waiting, and the limits run goes on with
open_limit_spill in the same way. Each case can also be run alone
(``+test=evict_handshake``). The twelve runs take about 20 seconds together
in Verilator, half of it in the bist run.

Eviction runs
-------------

The three eviction cases check the eviction port as the scheduler fix of the
``tb_evict`` handshake, the waiting request and the open limit defines it.
The CONFIG of evict_waiting is answered REFUSED in every release, because
register 4 does not exist before release 1.5 and is refused while records
are spilled from release 1.5 on. The check is that it is answered at all.

``make evict_bench_fault`` copies ``rtl/`` to ``build/evict_fault/rtl``,
applies ``tests/cases/scheduler_before_fix.patch``, which gives back the
scheduler as it was before that fix, and runs each case alone on the copy.
It passes only when each case ends in BENCH FAIL with the line below, and
it fails when given the fixed scheduler. On the old scheduler the port check
on the handshake fails in each case as well.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Line on the scheduler before the fix
   * - evict_handshake
     - ``evict_handshake first request: handshake at edge 362, but the first
       SPILL request of tile 1472 was first offered at edge 370``
   * - evict_waiting
     - ``evict_waiting gap 0: CONFIG of register 4 not answered within 600
       cycles of the release of B``
   * - open_limit_spill
     - ``open_limit_spill: tile 3648 sent 0 of its 8 records after its
       refused OPEN``

On the old scheduler evict_waiting stops at its first step, since the
CONFIG then holds the stream for good, so its BIST step is not reached by
the target. A copy of the run without the CONFIG, not kept in the
repository, failed on the old scheduler with the BIST start refused
(status 13'h0004, aborted).

Resets
------

``rst_n`` is applied at its minimum length: it falls between edges and
stays low across exactly 4 rising edges of ``clk``. ``trst_n`` falls at a
falling edge of ``tck`` with TMS high and stays low across 2 rising edges,
and it is pulsed for its minimum of 20 ns only with ``tck`` stopped. The
bench cannot place the block in a random state, so ``rst_n`` falls at a
random cycle of random traffic instead, with bursts and fills
in flight. The partners reset with the block. During the reset
the bench offers an OPEN, which must not be taken until the bitmap clear
has ended (at least 256 edges after the release). That OPEN names a tile
spilled before the reset and must be answered OK with no read, because
every spilled record is forgotten. ``cmd_pf_dropped`` and the error outputs
must read 0. A round trip through DRAM follows.

After ``rst_n`` in any cycle of the start crossing, ``cmd_ready`` must rise
after the clear and stay high for 600 cycles (no BIST starts over the
clear), and the status must read aborted and neither running nor done.
After ``trst_n`` around the done crossing, the status must read done with
the pass bits of the run, since the ``tck`` copy loads again when done is
seen (the specification, section Clocks and resets).

BIST start and status
---------------------

A start with a DROP held is made by a RELEASE of an untracked tile while
``tb_req_ready`` is held low. The start must be refused (status aborted
alone), ``tb_req_valid`` must stay high, and the DROP must be taken once
``tb_req_ready`` rises.

For the start sweeps, start 1 is shifted in and the TAP waits in Pause-DR,
so the ``clk`` edge at which start is written is known before the TAP
moves. A first start with nothing offered finds the edge at which
``cmd_ready`` falls. Then the command is offered so that its handshake
would fall at that edge plus each offset from -4 to 1. For a CONFIG, the
model requires exactly one answer, whether the start is accepted or
refused. For a RELEASE, ``tb_req_ready`` is held low, and the model
requires the DROP, sent once and after the run if the start was accepted.
The run prints which offsets were accepted.

For ``rst_n`` around done, a first run with an error status standing finds
the edge that ends the run, since ``cmd_err_valid`` reads 0 from the edge
that starts a run to the edge that ends it. With a stuck bit placed, runs
follow, each with ``rst_n`` falling so that the first edge it resets is a
given offset from that end. Just after each start write ``tck`` is stretched
by a random multiple of 0.625 ns. A run's length is fixed from the start
write, so only then does its end fall at a random ``tck`` phase. The first
status read captures at the fourth rising ``tck`` edge after the end, and
reads follow back to back until the reset shows as aborted alone. Every read
that shows done must carry the run's pass bits and not running. The bist run
takes every offset from -4 to 40. Each resets run takes four offsets at
random in the same range, after its random traffic and in stall mode.

For ``trst_n`` with ``tck`` stopped, the TAP is left with MBIST_CTRL
selected and a 1 shifted in, in each of Shift-DR, Exit1-DR, Pause-DR and
Exit2-DR. ``tck`` then stops low for 110 ns, in which ``trst_n`` is pulsed
for 20 ns with TMS high, and five TMS-high steps follow. ``cmd_ready`` must
stay high for the next 300 cycles, by which time a start written on the way
to Test-Logic-Reset would have been decided. The status must still read done
with all pass bits, and start must read 0.

The four-state reset simulation (``tb/scan/tss_reset_tb.sv``, run by
``make reset_x`` on the RTL or on a netlist) starts every register unknown
and pulses ``trst_n`` for 20 ns before ``tck`` has ever run. ``tck`` stays
stopped while the control outputs are checked for 400 cycles after
``rst_n``. Then ``tck`` starts with TMS low from its first edge, which
leaves Test-Logic-Reset for Run-Test/Idle only if ``trst_n`` put the TAP
there, and an instruction scan and a status scan must read 4'b0001 and
13'b0000000000_100, every bit known. ``tdo`` is checked from the first
falling edge of ``tck``.

Ordering cases
--------------

Each counterexample of the ordering models is a case of the hazards or
limits run, named by its number in a comment at the case.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Case
     - Run
     - What the bench does and checks
   * - MSG-1, PIPE-2
     - hazards
     - An OPEN of the victim at eight offsets around its pick, with a
       second closed tile of lower rank. Either the spill goes first and
       the tile is filled back, or the OPEN wins, no SPILL of the tile
       follows and the eviction must spill the second tile within 400
       cycles.
   * - MSG-2
     - hazards
     - Evictions back to back. A spilling tile is never picked again and no
       record is requested twice (model checks at every SPILL request).
   * - MSG-3
     - hazards
     - An OPEN at four points of a prefetch of the same tile, answered after
       the prefetch's last beat with no reads of its own.
   * - MSG-4
     - hazards
     - A spilled tile is queued as a prefetch, which waits at the head with
       no credits. An OPEN of the tile is then parked, and a RELEASE behind
       it must send its DROP within 400 cycles. Only then is the room
       granted, and the tile is read once, as a demand fill.
   * - MSG-5
     - hazards, every run
     - No read while credits are short (checked by the run), and at the
       first read of every fill the unreserved room covers all the tile's
       spilled records (checked by the model).
   * - MSG-6
     - hazards
     - With no credits, the OPEN of a tile stops its own spill and waits
       for the room of the records that reached DRAM. Behind it a RELEASE
       must send its DROP within 400 cycles, and a CLOSE must make its tile
       a victim that a ``tb_evict`` spills within 600 cycles. Only then is
       exactly the missing room granted. Next, with a parked OPEN, a second
       OPEN that needs credits must hold a RELEASE behind it for 400 cycles.
       Once the first has its room, the second is parked and the RELEASE is
       carried out. An OPEN of a closed tile sent then passes the parked
       OPEN and is answered, and a CONFIG behind it must be answered (once
       the first OPEN's reads are done) while the second OPEN stays
       parked.
   * - MSG-7
     - hazards
     - RELEASE of a closed tile, OPEN of the same tile and OPEN of another
       closed tile, with W held so that the DROP waits behind a spill. The
       model checks that at most one command is taken behind the RELEASE
       and nothing behind it is answered before the DROP.
   * - MSG-8
     - limits
     - OPENs of an unknown and of a closed tile at ``MAX_OPEN`` open tiles,
       both refused.
   * - MSG-9
     - hazards
     - The tile buffer of its own room (24 KB) holds two open tiles, and no
       room is granted. OPEN of a spilled tile, then CONFIG (PITCH, refused
       because records are spilled), then RELEASE of one open tile. The
       CONFIG must be answered and the RELEASE taken, and the OPEN answered
       once the DROP's room is granted, both within 3,000 cycles.
   * - MSG-10
     - limits
     - The DR-28 case above. The OPEN must be answered within 4,000
       cycles, through the tile buffer's own eviction of the closed tile.
   * - PIPE-1
     - hazards
     - An OPEN after each record of a spill, reading back exactly the
       records that reached DRAM.
   * - PIPE-3, PIPE-4
     - hazards
     - Eight B responses back to back on one bitmap word, with an OPEN at
       twelve offsets around the last one.

In MSG-4 and MSG-6 the run stands in for the tile buffer's room, granting
room only after the DROP that frees it has been seen on ``tb_req``. MSG-9,
MSG-10 and the random part of the limits run use the tile buffer of its own
room, which grants after a DROP or an eviction by itself. Before the fixes
of DR-28 and DR-29, the limits run failed with ``OPEN of tile/register_number
5824 taken at edge 1500 not answered within 4000 cycles`` under a tile
buffer that evicts only to place records of its own, and the hazards run
with the same error for the OPEN and for the CONFIG, the RELEASE never
taken.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Line
     - Measured as
     - Goal
   * - ``FIGURE spill_beats_per_cycle X``
     - W handshakes over the cycles from the first beat of the third write
       burst of a workload phase to the first beat of its second-last
       burst (28 records), the lowest of the three phases.
     - at least 1.0
   * - ``FIGURE fill_beats_per_cycle X``
     - The same over the R handshakes of the phase's read bursts, which run
       at the same time as the writes, and over the ``tb_fill`` handshakes
       of the same records. The lower of the two counts.
     - at least 1.0
   * - ``FIGURE first_read_latency_cycles N``
     - With the OPEN's handshake at edge 0, ``m_axi_arvalid`` is first
       sampled high at edge N + 1, so it was raised just after edge N. The
       worst of the ten OPENs of the latency run.
     - at most 8
   * - ``FIGURE bist_cycles N``
     - ``clk`` edges from the start seen in ``clk`` to the Capture-DR of the
       first status read that shows done. The start is taken as seen at the
       second rising edge of ``clk`` after the falling ``tck`` edge of
       Update-DR, that is, after the two synchronizer stages. Status reads
       follow back to back, about 18 ``tck`` cycles apart, so the figure is
       an upper bound by up to one read and the ``tck`` synchronizer.
     - at most 19,999

The workload's window leaves out two records at each end of a phase, so
the pipeline's start and drain are not counted. The run also prints each
phase's three rates and the edge at which each window starts, which shows
that the write and read windows overlap.

Coverage
========

The sign-off coverage check builds the RTL with line coverage and runs all
twelve runs. Together they reach these figures in run10, against a bar of
90% each:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Measure
     - Covered
     - Share
   * - Lines
     - 1,697 of 1,699
     - 99.9%
   * - Branches
     - 749 of 750
     - 99.9%

Run8, before the prefetch sweep of the errors run, had the same lines and
748 of 750 branches.

Two pieces of the scheduler's front end can't be reached by any input. The
first is the else arm of the RELEASE decision, taken when the bitmap update
queue is full or an earlier DROP is still pending. A RELEASE is decided two
cycles after its lookup, and a lookup starts only on an empty queue, which
gains at most one update per cycle. The earlier RELEASE ends only when the
tile buffer has taken its DROP, which comes after the pending flag has
cleared. This arm is excluded in the sign-off coverage settings. The second
is the default arm of the front end's state case, since the state has seven
codes in three bits. It stays counted and is what is left (lines 626 and
627 of ``tss_scheduler.sv`` and the branch at line 626), because its text
matches two default arms that are reached, and an exclusion by text would
take them out as well.

The else at line 591 is reachable, and the errors run now reaches it. It is
taken by a prefetch in the issue state with records to fetch while a
completion or the spill issuer's finish holds the commit slot. The prefetch
then stays in the issue state and is decided again in the next cycle. The
decision before it needs the slot only in its own cycle, and nothing holds
completions off in the two cycles that follow, because B responses and fill
records finish at the pace of the fabric and the tile buffer. The arm is
therefore taken whenever a prefetch's lookup starts exactly four cycles
before a commit. A lookup waits only for an empty bitmap update queue, so
this depends on timing alone. Run8 did not reach it, since no case placed a
prefetch against a commit. In the sweep, 1 KB records commit every 32
cycles without stalls, and the prefetch offered 21 cycles after the first
fill beat of the other tile meets the commit of that tile's first record.

The case fails on two faults planted in a copy of the scheduler. One that
skips the prefetch in that cycle fails at offset 21 with ``prefetched tile
4032 not read within 2000 cycles``. One that starts the prefetch in that
cycle, whose table write then loses the commit slot, fails there with
``tile 4032 record 0 read twice``, since the OPEN behind it finds the tile
untracked and reads it again.

Gate-level simulation
=====================

The sign-off gatesim check runs every run on the synthesized netlist and on
the routed netlist, from three random start states and from all ones. These
starts change nothing that the bench judges, because it reads none of its
own variables before setting them, every valid and ready that it drives is
low until ``rst_n`` rises, and no output is compared before the power-on
reset of its domain (``tdo`` only after Test-Logic-Reset).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Netlist
     - Runs
     - Starts each
     - Result
   * - Synthesized
     - 12
     - 4
     - all 48 pass
   * - Routed
     - 12
     - 4
     - all 48 pass

The scan inputs of the routed netlist are held at 0 in these runs, so the
chains themselves are not exercised here.

Revision B1
===========

Revision B1 (release 1.5) runs the released bench with two patches from
``eco/eco2/``, applied to a copy together with the RTL patch, so ``tb/``
stays as every earlier release runs it. ``model.patch`` teaches the model
register 4, AXI_CACHE: its reset value, its legality rule and its refusal
while any record is spilled. The model then checks the AxCACHE of every AW
and AR against the register, and every AR also against the value that its
record was written with. ``bench.patch`` passes the cache ports to the model
in place of the bench's check against a constant, and adds the cases below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Register 4 cases
   * - config
     - Every burst since power-on carries 4'b0011. A write of 40'hF
       (write-back, read and write allocate) and then of 40'hA, each
       followed by a round trip in which every AW and AR must carry the new
       value, while the model checks each record's size and burst length
       against REC_SIZE. A write refused with a tile spilled, the fill that
       follows under the old value, and the same write accepted once the
       tile is back. The six values with an allocate bit set and bit 1
       clear, and three values with bits of [39:4] set, each refused with
       the register unchanged. Registers 5 to 15 refused, and a round trip
       under 4'b0110. Last, ``rst_n``, after which every burst carries
       4'b0011 again. The DR-07 case now tries 40'h4 at register 4, since
       40'h0 is legal there.
   * - limits
     - First, before any room is granted, an OPEN taken as soon as a spill
       starts stops it with pixel records alone in DRAM and is parked for
       room. A write of 40'hF to register 4 behind it must be answered
       REFUSED while the OPEN stays parked, and the OPEN is answered once
       the room of those records is granted. The case used to rest on an
       OPEN at the open limit that stopped the spill, which the scheduler
       now refuses at once.

``make eco2_sim`` runs all twelve runs of the patched bench on the patched
RTL. ``make eco2_bench_fault`` runs the patched config run on revision B's
RTL, which refuses register 4, and passes only when that run fails with the
legal write of 40'hF answered REFUSED and an AW carrying 4'b0011 where
4'b1111 is expected.

``make eco2_mutants`` applies each of the twelve patches in
``eco/eco2/mutants/`` to a copy of the patched RTL. The config and limits
runs must pass on the copy as it is, and one of them must end in BENCH FAIL
on every mutant. A mutant that survives, or whose copy does not build, fails
the target. The mutants:

* invert the legality check, ignore bit 1, take bit 0 for bit 1, or leave
  bits [39:4] unchecked,
* drop the pixel spill term, or both spill terms, from the refusal,
* flip bit 0 of the reset value, or lose the reset,
* load REC_SIZE from register 4 as well,
* keep AW or AR at 4'b0011,
* accept register 5.

``make eco2_mutants`` catches all twelve, eleven in the config run and the
dropped pixel term in the limits run. No mutant drops the scratch term
alone. Spills run from record 0 up and fills from the lowest spilled record,
and a CONFIG waits for both, so scratch records are never spilled while no
pixel record is, and such a mutant survives every run.

What is not covered
===================

The deadlocks of MSG-4 and MSG-6 are not reproduced as such, because room
is granted there by the run and not by the tile buffer of its own room. The
random part of the limits run parks only a few OPENs (one to four over the
seeds 1 to 4), since the tile buffer keeps a whole tile granted ahead, and
it keeps its core from sending commands while an OPEN waits on a spill or a
prefetch of its tile, whose later commands the model would apply too early.
A CLOSE or RELEASE of
the parked tile itself, which must wait for its answer, is not driven. A CLOSE or RELEASE that
waits on a spill or a prefetch of its tile is not driven, and neither is a
PREFETCH racing an OPEN when a record comes back flagged, because the answer
is then free and the model does not decide it. The random traffic of the
resets run keeps away from these cases too. The scan ports are held at 0,
``test_mode`` is raised only around one reset, and a register behind a
closed clock gate is seen only through the port behaviour after ``rst_n``.

A skipped prefetch is caught at a quiet point only if its tile is still
untracked and spilled there. In many cases a run opens the tile before the
next quiet point, and the OPEN then reads the records itself and hides the
skip. These cases rely on the run's own checks, such as the prefetch sweep
of the errors run, DR-05 and the full queue and the prefetch after the
refused OPEN of the limits run. Every prefetched tile has all eight records
spilled, since an untracked tile with fewer can no longer arise at the
ports, so no run tells a block that reads any spilled tile at the head from
one that reads only fully spilled tiles. The count on ``cmd_pf_dropped`` is checked only against packets that fitted for certain,
and the queue model counts skipped entries as still queued, so after a long
run of skipped hints most packets near a full queue stay undecided.

``trst_n`` is always released with TMS high, as the interface requires, so
a release with TMS low is not driven. This bench, which release 1.1 was
signed off with, does not check ``tdo`` between ``trst_n`` and the first
falling edge of ``tck``. ECO 1's bench patch (``eco/eco1/bench.patch``) adds
that check to the DR-32 case of the bist run: ``tdo`` must read 0 while
``trst_n`` is low and after its release with ``tck`` still stopped. On
release 1.1 it fails with ``trst_n with tck stopped in Shift-DR: tdo 1
while trst_n is low, expected 0``, and it passes on the ECO's RTL and on
its synthesized and routed netlists (run12).

Mutants
-------

The sign-off mutants check, run in CI on the twelve runs, caught 29 of 30
mutants drawn over all modules and 16 of 20 in control logic, with this
bench and the RTL whose reset synchronizer selects through kit cells. Five
survived. One of them changes a port, and the answer payload check now
catches it, so the same draw gives 29 of 30 and 17 of 20 (every drawn
mutant run on the sign-off's mutated netlist with this bench). The other
four change no port that a bench can see at zero delay, so we answer them
with proofs.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Mutant
     - Test that covers it
     - Runs
   * - Bit 2 of the response opcode stuck at 0 while it holds
     - The answer payload check above. After a CONFIG answer (opcode 4)
       the held opcode drops to 0 while ``cmd_rsp_valid`` is low.
     - Every run but bist fails with the mutant, for example config with
       ``answer payload changed without cmd_rsp_valid: opcode 0 tile 0
       status 1, last answer opcode 4``. The same change in a copy of the
       decoder fails config in the simulator too. All twelve runs pass on
       the RTL.
   * - A spill packer's buffer clock gate with its clock inverted
     - Proof ``clock_gates``. Each of the 14 gated clocks is high only
       while ``clk`` is high, changes only when ``clk`` does, and pulses
       at a rising edge exactly when its enable was set before it.
     - The proof fails at its first step, on that gate's check only, with
       buffer 1's gate clock inverted in a copy of the spill packer. It
       passes on the RTL.
   * - The reset value of the BIST engine's settle counter
     - Proof ``bist_settle``. A copy of ``tss_mbist`` with the mutant,
       fed with the engine's own inputs inside the block, has the same
       outputs at every edge, and the same ``bist_claim`` while the bitmap
       clear is not running.
     - The proof passes. It fails at step 5 when the bitmap clear is cut
       out, so that ``core_idle`` may rise right after ``rst_n``, at step 4
       when the copy's claim starts a cycle late, and at step 6 when the
       claim is compared in every cycle.
   * - The same-cycle write bypass of the hazard compare stuck at no match
     - Proofs ``hazard_bypass_table`` and ``hazard_bypass_scheduler``
       (below).
     - Both pass. The table proof fails at step 3 when the compare
       results are also compared after a write that keeps its tile. The
       scheduler proof fails at step 4 when the copy gets free results in
       decision cycles too, and at step 18 on a scheduler that starts a
       lookup while a fill's settle is queued.
   * - The reset of the scheduler's fill address register
     - Proofs ``fill_address_scheduler`` and ``fill_address_axi``
       (below).
     - Both pass. The scheduler proof fails at step 7 when the address is
       compared while ``fill_job_valid`` is low, and the AXI proof at step
       3 when the copy's address is free while ``ar_valid`` is high.

``make formal`` runs the proofs in SymbiYosys (``formal/formal.mk``), and
fails on any proof that fails, times out or ends undecided. Most proofs put
a module beside a copy with the mutant in it and assert at every edge that
their outputs agree. Two give an unchanged copy a free input where the
mutant could change that input, and ``clock_gates`` checks the gated clocks
themselves. Every register starts at 0, as in the sign-off's own proof, and
every input is free in every cycle, resets included. Modules left out of a
proof are black boxes whose outputs are free, and so is the SRAM macros'
read data, which only widens what the proof covers. A proof that takes a
clock gate runs with ``multiclock on`` and the kit's gating cell as a latch
that is open while ``clk`` is low. The engine is ABC's PDR after signal
correspondence, and a counterexample is replayed in Z3.

.. list-table:: Proofs on the frozen RTL, three at a time (2 min 35 s in all)
   :header-rows: 1
   :widths: 30 40 14 16

   * - Proof
     - Design
     - Result
     - Time
   * - ``clock_gates``
     - block without the TAP, BIST, decoder, scheduler, bitmap, prefetch
       queue and address generator
     - PASS
     - 11 s
   * - ``bist_settle``
     - block with only the reset synchronizer, scheduler, bitmap and BIST
     - PASS
     - 12 s
   * - ``hazard_bypass_table``
     - ``tss_hazard_table`` and its mutant
     - PASS
     - 137 s
   * - ``hazard_bypass_scheduler``
     - ``tss_scheduler`` twice
     - PASS
     - 23 s
   * - ``fill_address_scheduler``
     - ``tss_scheduler`` and its mutant
     - PASS
     - 22 s
   * - ``fill_address_axi``
     - ``tss_axi_master`` twice
     - PASS
     - 3 s

The clock gate mutant changes no port at zero delay. The buffer then
captures at the falling edge the macro data that it would capture at the
next rising edge, and it is read only after that edge. In silicon it would
turn the path from the staging macro into a half-cycle path, which only
timing of such a netlist would show. The clock check reads every gate of
the block, and its script counts 14 latches, so a new gate must be added to
``formal/clock_gates.svh``.

The mutated settle counter lets a start bit still at 1 be seen as a rising
edge two cycles after ``rst_n``. The engine then refuses the start, which
sets aborted as the reset already has, because the bitmap clear keeps
``core_idle`` low. The proof holds only because that clear is kept in it.

Since the DR-30 change the engine also raises ``bist_claim`` from a start
edge until the start is decided, so the mutant now raises it for four
cycles after ``rst_n``. The proof that compared every output passed on the
RTL before the DR-30 and DR-31 changes and fails on the current RTL at step
6, on the claim alone. The claim has one load, the decoder's
``clear_busy`` input, where it is ORed with the bitmap clear. That clear
holds ``cmd_ready`` low for the 256 cycles after ``rst_n``, so the mutant
still changes no port, and no bench case can catch it. With the mutant in
place the extra claim comes 47 times in the bist run and 8 times in each
resets run, and all twelve runs still pass. The proof therefore compares
the claim only while the clear is not running.

The hazard bypass needs two proofs, since the mutant changes the table's
registered compare results and the scheduler decides on them. The table
proof shows that the results differ only in the cycle after a write that
keeps its tile and names the compared tile, and that the table ignores
``wr_entry`` while ``wr_valid`` is low. The scheduler proof gives a copy of
the scheduler the real results only in decision cycles, which come two
cycles after a lookup, and free results in every other cycle. The outputs
agree, with ``wr_entry`` compared only with ``wr_valid``. The same proof
shows that no write that keeps its tile lands in a compare cycle, so the
results that a decision reads never differ. Together these cover the
mutant, by induction over the cycles.

The fill address mutant leaves the old address in the register after a
reset until the next fill job loads it. The scheduler proof shows that the
address differs only while ``fill_job_valid`` is low. The fill packer passes
it to the AXI master as ``ar_addr``, with ``ar_valid`` as ``fill_job_valid``
gated by a free slot, and this wiring is not proved. The AXI proof shows
that the master's outputs do not depend on ``ar_addr`` while ``ar_valid`` is
low.

The sign-off mutants check counts only bench runs, so it will still list
these four as survivors.
