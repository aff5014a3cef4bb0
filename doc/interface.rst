=====================
Asabra-TSS interface
=====================

Asabra-TSS sits beside one shader core. The core's tile buffer is on the
west edge, the GPU fabric is reached through an AXI4 master on the east edge,
and the tile commands arrive on the south edge. The TAP and the scan pins are
on the south and south-west. Derivative W (releases 1.6 and 1.7) has the
same ports on other edges (see Derivative W). This document gives what a
partner or a testbench sees at those ports. The specification describes the design behind
them and derives its sizes.

All sizes below are for the block as built, with ``TILE_ENTRIES`` = 48.

.. list-table:: Sizes seen at the ports
   :header-rows: 1
   :widths: 22 10 68

   * - Name
     - Value
     - Meaning
   * - ``TILE_ENTRIES``
     - 48
     - Tiles the block tracks at once (open, closed, spilling or filling).
   * - ``MAX_OPEN``
     - 46
     - Tiles that may be open at once (``TILE_ENTRIES`` - 2).
   * - ``FAIL_ENTRIES``
     - 8
     - Records whose write failed that the block remembers.
   * - ``PF_DEPTH``
     - 512
     - Tiles the prefetch queue holds.
   * - ``PF_AHEAD``
     - 4
     - Prefetched tiles that fill at the same time.
   * - Credit limit
     - 255
     - KB of tile-buffer room that may be granted and not yet used.
   * - Spill records in flight
     - 8
     - Records requested on ``tb_req`` whose B response has not yet been
       taken.
   * - Fill records in flight
     - 8
     - Records whose AR has been sent and whose last beat the tile buffer
       has not yet taken.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 56 14

   * - Port
     - Dir
     - Width
     - Meaning
     - Edge
   * - ``clk``
     - in
     - 1
     - Core clock. 1.25 ns in function, scan capture and BIST, 10 ns in scan
       shift.
     - south, centre
   * - ``rst_n``
     - in
     - 1
     - Reset of the ``clk`` domain, active low, asserted asynchronously.
     - south, centre
   * - ``tck``
     - in
     - 1
     - TAP clock, 20 ns, asynchronous to ``clk``.
     - south-west
   * - ``trst_n``
     - in
     - 1
     - Reset of the TAP, active low, asynchronous.
     - south-west

Every functional port belongs to ``clk`` and is sampled or changes on its
rising edge. The TAP ports belong to ``tck``.

``rst_n`` must be held low for at least 4 rising edges of ``clk``, and
``clk`` must run meanwhile. From the moment ``rst_n`` falls, every valid and
ready output of the block is low, so no transfer completes on any port while
it is low. The tile buffer, the AXI fabric port and the command source share
``rst_n`` and reset with the block, as AXI's ARESETn requires, so no burst or
record is left half sent.

Counting the first rising edge after ``rst_n`` rises as edge 1, the block
leaves reset at edge 2. No handshake completes at edges 1 and 2, and a grant
on ``tb_credit`` at either of them may be lost, so the tile buffer must hold
``tb_credit`` low for those two edges. From edge 3 on every grant is counted.
A valid raised early simply waits for its ready.
After reset the block clears its spill bitmap, which takes 256 cycles, and
``cmd_ready`` stays low until the clear ends. The credit count starts at 0.

``trst_n`` resets every ``tck`` register asynchronously, as TRST* does in
IEEE 1149.1. From the moment it falls the TAP is in Test-Logic-Reset, with
IDCODE selected, the start bit 0, the result register cleared and ``tdo``
at 0, whether ``tck`` runs or not. It must be low at power-up and held low
for at least 20 ns, and TMS must be high when it rises, so that the TAP
stays in Test-Logic-Reset whichever ``tck`` edge first sees the release. It
is also held low in scan shift and capture.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect on the other domain
   * - ``rst_n`` alone
     - The TAP, its instruction and its data registers are untouched. A BIST
       run in progress is aborted. The status read through the TAP shows
       running 0, done 0 and aborted 1 within three ``tck`` cycles. The
       pass bits keep their values on both sides. The ``tck`` copy is
       meaningless while done reads 0, and a read that still shows done
       just after ``rst_n`` carries the run's own pass bits. A start bit
       that is still 1 does not restart the run. The TAP must write start 0
       and then 1.
   * - ``trst_n`` alone
     - Traffic on every functional port goes on. The start bit and the
       ``tck`` copy of the pass bits are cleared, and status reads show
       done 0 until the synchronized done is high again. The pass bits are
       then loaded again. This holds for a run in progress, when it
       finishes, and for a run that had already finished before
       ``trst_n``, whose pass bits the block still holds. For the finished
       run, done reads 1 again within three ``tck`` cycles of the release.


Handshakes
==========

Every channel named ``*_valid`` and ``*_ready`` (``m_axi_*valid`` and
``m_axi_*ready`` on the AXI side) follows the AXI rules:

* A transfer takes place at a rising edge of ``clk`` at which valid and ready
  are both high.
* Once valid is high, it stays high, and the payload stays unchanged, until
  the transfer. This holds for the block and for its partners.
* A source never waits for ready before raising valid. A destination may
  wait for valid before raising ready, and may lower ready without a transfer.
* Every output of the block comes from a register, and no input reaches an
  output in the same cycle. The exceptions are the reset gating above and, in
  test, each ``scan_out`` pin, which is ``scan_en`` ANDed with the last flop
  of its chain.
* During a BIST run the block holds ``cmd_ready``, ``tb_evict_ready``,
  ``tb_spill_ready``, ``tb_req_valid``, ``tb_fill_valid`` and every AXI
  valid low, and ``m_axi_bready`` and ``m_axi_rready`` as well. Like every
  other output named valid, ``cmd_rsp_valid`` and ``cmd_err_valid`` read 0
  in reset and during a run. The error status itself is kept and shows
  again after the run. The other ``cmd_rsp_*`` and ``cmd_err_*`` outputs
  keep their values.

Two signals have no handshake. ``cmd_rsp_valid`` is a one-cycle pulse that
the command source must take. ``tb_credit`` is a plain level that grants
1 KB of room at each rising edge at which it is high.


Command stream
==============

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 52 14

   * - Port
     - Dir
     - Width
     - Meaning
     - Edge
   * - ``cmd_valid``
     - in
     - 1
     - A command is offered.
     - south
   * - ``cmd_ready``
     - out
     - 1
     - The block takes the command.
     - south
   * - ``cmd_data``
     - in
     - 64
     - The command (see the encoding below).
     - south
   * - ``cmd_rsp_valid``
     - out
     - 1
     - One-cycle pulse carrying an answer. No back-pressure.
     - south
   * - ``cmd_rsp_opcode``
     - out
     - 4
     - Opcode of the command answered (OPEN or CONFIG).
     - south
   * - ``cmd_rsp_tile``
     - out
     - 13
     - OPEN: the tile. CONFIG: the register number in bits [3:0], the rest 0.
     - south
   * - ``cmd_rsp_status``
     - out
     - 2
     - 0 OK, 1 REFUSED, 2 DATA_ERROR.
     - south
   * - ``cmd_err_valid``
     - out
     - 1
     - The error status holds an error.
     - south
   * - ``cmd_err_source``
     - out
     - 3
     - Kind of the error held (table below), 0 when none.
     - south
   * - ``cmd_err_resp``
     - out
     - 2
     - AXI response of a WRITE or READ error, otherwise 0.
     - south
   * - ``cmd_err_tile``
     - out
     - 13
     - Tile of the error.
     - south
   * - ``cmd_err_record``
     - out
     - 3
     - Record of the error.
     - south
   * - ``cmd_err_lost``
     - out
     - 1
     - The failed-record table has overflowed. Held until ``rst_n``.
     - south
   * - ``cmd_pf_dropped``
     - out
     - 8
     - PREFETCH packets dropped, saturating at 255, cleared by ``rst_n``.
     - south

Encoding
--------

The opcode is in ``cmd_data[63:60]``. A tile is a 13-bit index
``{ty[6:0], tx[5:0]}``, that is 128 rows of 64 tiles, and a tile has eight
records. Records 0 to 3 are pixel-local records and records 4 to 7 are
scratch records. Bits that the table does not name must be 0 and are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 14 36 42

   * - Opcode
     - Command
     - Fields
     - Answer
   * - 4'h1
     - OPEN
     - tile [12:0]
     - On ``cmd_rsp`` once every spilled record of the tile is in the tile
       buffer, or at once with REFUSED.
   * - 4'h2
     - CLOSE
     - tile [12:0], distance [23:16]
     - None.
   * - 4'h3
     - RELEASE
     - tile [12:0]
     - None.
   * - 4'h4
     - CONFIG
     - register [59:56], value [39:0]
     - On ``cmd_rsp``, OK or REFUSED.
   * - 4'h5
     - PREFETCH
     - count - 1 [53:52], tiles [12:0], [25:13], [38:26], [51:39]
     - None.
   * - 4'h6
     - CLEAR_ERROR
     - none
     - None.
   * - others
     - none
     - none
     - None. The command is dropped with a PROTOCOL error.

OPEN asks for a tile to be made resident for the core. When the tile has
spilled records, the block reads them back and streams them into the tile
buffer, and the answer follows the last beat. When it has none, the tile is
opened without traffic and the answer comes after the bitmap read, a few
cycles later.

CLOSE hands an open tile back to the block, which may then evict it. The
distance is the number of passes until the tile is next opened, with 255
meaning not known. The block evicts the closed tile with the largest
distance, then the one closed earliest.

RELEASE retires a tile after its last pass. The block forgets it, clears its
spill bits without any DRAM traffic, and sends DROP for it to the tile
buffer, which discards all of its records. DROP is sent even when the block
knew nothing of the tile.

CONFIG writes a configuration register (see below).

PREFETCH appends 1 to 4 tiles to the prefetch queue, in field order starting
at bits [12:0]. Tile fields past the count are ignored. It is a hint. A
packet that does not fit whole into the queue is dropped and counted on
``cmd_pf_dropped``, and nothing else happens. When a queued tile comes to
the head, the block skips it if it is already tracked or has no spilled
record. Otherwise the block reads its spilled records into the tile buffer
and the tile becomes closed with distance 0, ready for an OPEN that then
causes no traffic.

CLEAR_ERROR clears ``cmd_err_valid`` and the status fields to 0. It leaves
``cmd_err_lost`` and ``cmd_pf_dropped`` alone.

Commands are taken in order. A command that must wait is held inside the
block, and every command behind it waits too. The block may take one further
command into its input buffer before ``cmd_ready`` falls, and that command
takes effect in order, after the waiting one. A RELEASE waits in this way
until the tile buffer has accepted its DROP on ``tb_req``. A PREFETCH does
not wait. It is queued, or dropped, as soon as it reaches the head of the
input buffer, and it does not count as that further command. An OPEN whose
tile buffer room (credits) is short is the one exception. It is parked
inside the block, and the commands behind it go on, a CONFIG included. Only
a further OPEN that needs credits waits until the parked OPEN has its
credits and has issued its reads. At most one OPEN is parked at a time.

The block answers at most one command per cycle. Answers for one tile come
in command order, and a CONFIG answer comes after the answers of every
command ahead of it, except a parked OPEN. Answers to OPENs of different
tiles may come in any order, since an OPEN whose records are being read, or
that is parked for credits, does not hold up the commands behind it. For
example, take a tile buffer filled by open tiles A and D, no room granted,
and the stream OPEN C (spilled), CONFIG, RELEASE A. OPEN C is parked, the
CONFIG is answered, DROP A follows on ``tb_req``, and OPEN C is answered
once the room that A held has been granted.

.. list-table:: Answer status
   :header-rows: 1
   :widths: 10 18 72

   * - Code
     - Status
     - Meaning
   * - 0
     - OK
     - The OPEN completed with good data, or the CONFIG value was written.
   * - 1
     - REFUSED
     - Nothing changed. An error is raised as well (OPEN_LIMIT or CONFIG).
   * - 2
     - DATA_ERROR
     - The OPEN completed, but at least one record came with
       ``tb_fill_error`` set.

``cmd_rsp_opcode``, ``cmd_rsp_tile`` and ``cmd_rsp_status`` change only
in a cycle in which ``cmd_rsp_valid`` is high. Between answers they hold
the last answer, and from ``rst_n`` until the first answer they read 0.

Error status
------------

The error status holds the first error raised after reset or after the last
CLEAR_ERROR. Later errors do not overwrite it. When two errors are raised in
the same cycle, which one is held is not defined, and the same holds for an
error raised in the cycle in which a CLEAR_ERROR takes effect.

.. list-table::
   :header-rows: 1
   :widths: 8 14 30 16 32

   * - Source
     - Name
     - Raised by
     - ``cmd_err_resp``
     - ``cmd_err_tile``, ``cmd_err_record``
   * - 1
     - WRITE
     - a B response other than OKAY
     - the response
     - the record written
   * - 2
     - READ
     - an R beat other than OKAY (the first of a burst)
     - the response
     - the record read
   * - 3
     - CONFIG
     - a refused CONFIG
     - 0
     - 0, register number [2:0]
   * - 4
     - OPEN_LIMIT
     - an OPEN refused at the open-tile limit
     - 0
     - the tile, 0
   * - 5
     - PROTOCOL
     - an unknown opcode, or a CLOSE of a tile that is not open
     - 0
     - ``cmd_data[12:0]``, 0


Configuration registers
=======================

.. list-table::
   :header-rows: 1
   :widths: 6 14 22 58

   * - Reg
     - Name
     - Reset
     - Legal values
   * - 0
     - PIX_BASE
     - 40'h00_0000_0000
     - Bits [14:0] zero (32 KB aligned).
   * - 1
     - SCR_BASE
     - 40'h00_4000_0000
     - Bits [14:0] zero.
   * - 2
     - PITCH
     - 40'h00_0010_0000 (1 MB)
     - Bits [14:0] and [39:32] zero, and not 0.
   * - 3
     - REC_SIZE
     - 40'hA (4 KB for both)
     - Bits [1:0] the pixel size code, bits [3:2] the scratch size code,
       each 0, 1 or 2. Bits [39:4] zero.
   * - 4
     - AXI_CACHE
     - 40'h3 (normal, non-cacheable, bufferable)
     - Bits [3:0] the AxCACHE value of every burst, with bits [3:2] both 0
       or bit 1 set. Bits [39:4] zero. Release 1.5 on.
   * - 5 to 15
     - none
     - none
     - Always refused.

.. list-table:: Size codes
   :header-rows: 1
   :widths: 10 14 14 62

   * - Code
     - Record
     - Beats
     - Rows of 8 beats
   * - 0
     - 1 KB
     - 32
     - 4
   * - 1
     - 2 KB
     - 64
     - 8
   * - 2
     - 4 KB
     - 128
     - 16

Register 4 exists from release 1.5 (revision B1) on. Releases 1.1 to 1.4
refuse registers 4 to 15 and send 4'b0011 on every burst. Each accepted
CONFIG writes the register that it names and no other, so REC_SIZE changes
only through register 3.

A CONFIG packet is a barrier. The block holds it, with ``cmd_ready`` low
behind it, until no spill or fill is queued or in flight and no AXI
transaction is outstanding. An OPEN parked for credits has issued nothing,
so the CONFIG does not wait for it. Its tile has spilled records and an
entry, so the refusals below keep every value that its fill will use. The
block then checks the packet against the state at that moment and refuses
it, leaving the register unchanged, when:

* the value is not legal,
* it writes PIX_BASE while any pixel record (0 to 3) of any tile is spilled,
* it writes SCR_BASE while any scratch record (4 to 7) is spilled,
* it writes PITCH while any record is spilled,
* it writes REC_SIZE while any record is spilled or any tile is tracked
  (open, closed, or otherwise in the block's table),
* it writes AXI_CACHE while any record is spilled.

The block does not check that a row of 64 tiles fits into PITCH or that the
two surfaces do not overlap. Software must keep PITCH at least 256 times the
larger record size and keep the surfaces apart.


Tile-buffer port
================

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 52 14

   * - Port
     - Dir
     - Width
     - Meaning
     - Edge
   * - ``tb_evict_valid``
     - in
     - 1
     - The tile buffer asks for one tile to be evicted.
     - west
   * - ``tb_evict_ready``
     - out
     - 1
     - The block offers the first SPILL request of a victim on ``tb_req``.
     - west
   * - ``tb_credit``
     - in
     - 1
     - High at an edge: 1 KB more room for fill data.
     - west
   * - ``tb_req_valid``
     - out
     - 1
     - A request to the tile buffer.
     - west
   * - ``tb_req_ready``
     - in
     - 1
     - The tile buffer takes the request.
     - west
   * - ``tb_req_op``
     - out
     - 1
     - 0 SPILL (send this record on ``tb_spill``), 1 DROP (discard every
       record of the tile).
     - west
   * - ``tb_req_tile``
     - out
     - 13
     - Tile.
     - west
   * - ``tb_req_record``
     - out
     - 3
     - Record (0 for DROP).
     - west
   * - ``tb_req_size``
     - out
     - 2
     - Size code of the record (0 for DROP).
     - west
   * - ``tb_spill_valid``
     - in
     - 1
     - A spill beat is offered.
     - west
   * - ``tb_spill_ready``
     - out
     - 1
     - The block takes the beat.
     - west
   * - ``tb_spill_data``
     - in
     - 256
     - Beat data.
     - west
   * - ``tb_spill_last``
     - in
     - 1
     - Last beat of the record.
     - west
   * - ``tb_fill_valid``
     - out
     - 1
     - A fill beat is offered.
     - west
   * - ``tb_fill_ready``
     - in
     - 1
     - The tile buffer takes the beat.
     - west
   * - ``tb_fill_data``
     - out
     - 256
     - Beat data.
     - west
   * - ``tb_fill_tile``
     - out
     - 13
     - Tile of the beat.
     - west
   * - ``tb_fill_record``
     - out
     - 3
     - Record of the beat.
     - west
   * - ``tb_fill_last``
     - out
     - 1
     - Last beat of the record.
     - west
   * - ``tb_fill_error``
     - out
     - 1
     - With ``tb_fill_last``: the record is not good.
     - west

Beats move in raster order on both data channels. A record is a grid eight
beats wide and 4, 8 or 16 rows tall, and raster index ``i`` is
``{y, x[2:0]}``, row ``y`` and column ``x``. Beat 0 is the first beat sent.

Spill
-----

To spill a record the block sends a SPILL request naming tile, record and
size. The tile buffer must then send that record's beats on ``tb_spill`` in
raster order, with ``tb_spill_last`` high on exactly the last one. The block
counts the beats itself and does not read ``tb_spill_last``. Records
follow in request order, and the block sends the next request before the
current record ends, so the tile buffer should take a request while it
sends the previous record. Up to eight records can be requested and not yet
written (the spill records in flight above). A victim's records are
requested in order 0 to 7.
The tile buffer must send spill beats whatever state its fill side is in.

Spills are not only started by ``tb_evict``. The block also evicts a tile
when an OPEN needs a table entry and none is free, so a SPILL request can
arrive at any time.

Fill
----

Fill beats come in raster order with tile and record on every beat. The beats
of one record are contiguous. The records of one tile come in ascending
record order, and records of different tiles may follow one another in any
order. ``tb_fill_error`` is meaningful only with ``tb_fill_last``. It is set
when an R beat of the record's burst was not OKAY, when the record's write
had failed, or when ``cmd_err_lost`` was set when the block queued the
record's read. A flagged record still delivers all of its beats.

Credits
-------

The block sends fill data only into room that the tile buffer has granted.
Each rising edge with ``tb_credit`` high grants 1 KB. The block counts the
grants, and before it reads a tile it takes from the count the room of every
spilled record of that tile at once, so a tile's fill never waits for room
part way. The tile buffer must accept fill beats for which it has granted
room without waiting for anything else the block does. It must never have
more than 255 KB granted and not yet used. A grant beyond that is lost
without an error.

The block cannot ask for room, so the tile buffer keeps two duties that
make progress on its own. Free room below is room that holds no record and
is not granted, and a record requested for a spill holds its room until
its last beat has been sent.

* While it has free room and less than one whole tile of room (every record
  of a tile at the configured sizes) is granted and not yet used, it must
  keep granting.
* While it has no free room, and no record that it was asked to spill and
  no eviction that it asked for is still on its way out, it must ask for an
  eviction on ``tb_evict``.

A tile buffer that grants only room it has free and evicts only to place
records of its own can wait for ever. With open A and closed B filling it,
no room granted and OPEN C parked, nothing would evict B.

Eviction
--------

While ``tb_evict_valid`` is high, the block picks a victim among the closed
tiles and starts its spill. ``tb_evict_ready`` is high for one cycle, the
first in which the victim's first SPILL request is offered on ``tb_req``,
and the handshake completes in that cycle. The rest of the victim's SPILL
requests follow. If an OPEN stops the victim's spill before its first
request is offered, the request keeps waiting and another closed tile is
picked. A request still waiting when a BIST run starts stays waiting, with
``tb_evict_ready`` low through the run, and is served after the run once a
tile is closed. A victim that the block picks for an OPEN that needs a
table entry completes no handshake on ``tb_evict``. An OPEN parked for
credits does not stall the stream, so a CLOSE or RELEASE behind it can still
free room.

Only closed tiles can be evicted. The command source must therefore not
wait for an OPEN's answer while the tiles that it holds open, together with
the tiles that it is opening, need more room than the tile buffer has. It
must first send the CLOSE or RELEASE that makes room. As long as it keeps
to this and the tile buffer keeps its duties under Credits, every OPEN is
answered.


AXI4 master
===========

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 50 14

   * - Port
     - Dir
     - Width
     - Meaning
     - Edge
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     - Write address handshake.
     - east
   * - ``m_axi_awid``
     - out
     - 4
     - Always 0.
     - east
   * - ``m_axi_awaddr``
     - out
     - 40
     - Address of the record.
     - east
   * - ``m_axi_awlen``
     - out
     - 8
     - Beats - 1 (31, 63 or 127).
     - east
   * - ``m_axi_awsize``, ``m_axi_awburst``, ``m_axi_awprot``
     - out
     - 3, 2, 3
     - Fixed (table below).
     - east
   * - ``m_axi_awcache``
     - out
     - 4
     - AXI_CACHE (see Cache attribute).
     - east
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     - Write data handshake.
     - east
   * - ``m_axi_wdata``
     - out
     - 256
     - Write data.
     - east
   * - ``m_axi_wstrb``
     - out
     - 32
     - All ones.
     - east
   * - ``m_axi_wlast``
     - out
     - 1
     - Last beat of the burst.
     - east
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     - Write response handshake.
     - east
   * - ``m_axi_bid``
     - in
     - 4
     - Not checked.
     - east
   * - ``m_axi_bresp``
     - in
     - 2
     - Write response.
     - east
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - Read address handshake.
     - east
   * - ``m_axi_arid``
     - out
     - 4
     - Always 1.
     - east
   * - ``m_axi_araddr``
     - out
     - 40
     - Address of the record.
     - east
   * - ``m_axi_arlen``
     - out
     - 8
     - Beats - 1 (31, 63 or 127).
     - east
   * - ``m_axi_arsize``, ``m_axi_arburst``, ``m_axi_arprot``
     - out
     - 3, 2, 3
     - Fixed (table below).
     - east
   * - ``m_axi_arcache``
     - out
     - 4
     - AXI_CACHE (see Cache attribute).
     - east
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - Read data handshake.
     - east
   * - ``m_axi_rid``
     - in
     - 4
     - Not checked.
     - east
   * - ``m_axi_rdata``
     - in
     - 256
     - Read data.
     - east
   * - ``m_axi_rresp``
     - in
     - 2
     - Read response of the beat.
     - east
   * - ``m_axi_rlast``
     - in
     - 1
     - Last beat of the burst.
     - east

.. list-table:: Fixed attributes
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Value
     - Meaning
   * - ``awsize``, ``arsize``
     - 3'd5
     - 32-byte beats
   * - ``awburst``, ``arburst``
     - 2'd1
     - INCR
   * - ``awprot``, ``arprot``
     - 3'd0
     - unprivileged, secure, data

Each record moves as exactly one burst, and no burst crosses a 4 KB
boundary. Writes use ID 0 and reads ID 1, so the fabric returns each
direction's responses in issue order. The fabric must not return a B or R
that was not asked for, and must set ``m_axi_rlast`` on exactly the last beat
of each burst. The block counts the beats of each burst itself, so it does not
read ``m_axi_rlast``, ``m_axi_bid`` or ``m_axi_rid``. The block keeps several bursts outstanding in each direction,
at most eight writes and eight reads (the records in flight at the top of
this document). The bound comes from the block's job tracking, not from the
number of tiles it tracks, and the fabric throttles with its readies. The
AXI4 channel dependencies hold, so the
block may offer W beats before the AW handshake of their burst.

Cache attribute
---------------

Every AW and AR carries AXI_CACHE[3:0], configuration register 4, as its
AxCACHE. Both channels carry the same value, so a record is read back as the
memory type that it was written with, and the value can change only while
no record is spilled. Releases 1.1 to 1.4 send 4'b0011 on both channels.

Bit 0 (bufferable) and bit 1 (modifiable) mean the same on both channels.
AXI4 names the allocate bits by channel. On AW, bit 3 is Allocate, the write
allocate hint, and bit 2 is Other Allocate, which says that a read of the
line may allocate. On AR, bit 2 is Allocate, the read allocate hint, and bit
3 is Other Allocate. On both channels, then, bit 2 is about read allocation
and bit 3 about write allocation, and one value names one memory type.

.. list-table:: Legal AXI_CACHE values
   :header-rows: 1
   :widths: 16 84

   * - Value
     - AXI4 memory type on both channels
   * - 4'b0000
     - Device non-bufferable
   * - 4'b0001
     - Device bufferable
   * - 4'b0010
     - Normal non-cacheable non-bufferable
   * - 4'b0011
     - Normal non-cacheable bufferable (reset)
   * - 4'b0110
     - Write-through read-allocate
   * - 4'b0111
     - Write-back read-allocate
   * - 4'b1010
     - Write-through write-allocate
   * - 4'b1011
     - Write-back write-allocate
   * - 4'b1110
     - Write-through read and write-allocate
   * - 4'b1111
     - Write-back read and write-allocate

The other six values set an allocate bit with bit 1 clear, which AXI4
reserves, and are refused. AXI4 encodes the write-through and write-back
no-allocate types with different values on AR and AW (4'b1010 with 4'b0110,
and 4'b1011 with 4'b0111), so one field cannot give them.

Addresses
---------

Record ``r`` of tile ``(tx, ty)`` lives on the pixel surface (PIX_BASE, size
code REC_SIZE[1:0]) when ``r`` is 0 to 3, and on the scratch surface
(SCR_BASE, size code REC_SIZE[3:2]) when ``r`` is 4 to 7. With ``k = r mod 4``
and ``rs`` the record size in bytes (1,024 shifted left by the size code),
the burst address is::

   linear = base + ty * PITCH + tx * (4 * rs) + k * rs
   addr   = linear ^ ((ty[2:0] ^ tx[5:3]) << 12)

Only address bits [14:12], the bank bits, are changed by the XOR. The
specification, section Address mapping, works an example.

Beat order in DRAM
------------------

Burst beat ``m`` (at ``addr + 32 * m``) holds the beat of raster index
``{y, x}`` given by the Morton position below, cut to the record's beat
count:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Record
     - Burst beat ``m``, most significant bit first
   * - 1 KB
     - ``{x[2], y[1], x[1], y[0], x[0]}``
   * - 2 KB
     - ``{y[2], x[2], y[1], x[1], y[0], x[0]}``
   * - 4 KB
     - ``{y[3], y[2], x[2], y[1], x[1], y[0], x[0]}``

For example, raster beat 37 of a 4 KB record (row 4, column 5) is burst beat
49, and raster beat 9 (row 1, column 1) is burst beat 3. Each group of 32
beats with the same ``y[3:2]`` holds the same beats in both orders.

Error responses
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Response
     - Outcome
   * - B not OKAY
     - The record still counts as spilled. A WRITE error is raised and the
       record enters the failed-record table, or ``cmd_err_lost`` is set
       when the table is full. The record's later fill is flagged with
       ``tb_fill_error``.
   * - R not OKAY
     - Every beat of the burst is still delivered to the tile buffer, and the
       record's last beat has ``tb_fill_error`` set. A READ error, carrying
       the first bad response of the burst, is raised once the tile buffer
       has taken the record's last beat. The record no longer counts
       as spilled, and the OPEN that asked for it is answered DATA_ERROR.


Test ports
==========

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 56 14

   * - Port
     - Dir
     - Width
     - Meaning
     - Edge
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift and capture, 0 in function and BIST.
     - south
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 outside shift.
     - south
   * - ``scan_in``
     - in
     - 16
     - Chain inputs.
     - south
   * - ``scan_out``
     - out
     - 16
     - Chain outputs, low whenever ``scan_en`` is 0. Tied low in the RTL,
       before scan insertion.
     - south
   * - ``tms``, ``tdi``
     - in
     - 1
     - TAP mode select and data in, sampled on the rising edge of ``tck``.
     - south-west
   * - ``tdo``
     - out
     - 1
     - TAP data out. Changes on the falling edge of ``tck``, and is 0
       outside Shift-IR and Shift-DR. Falls to 0 without a ``tck`` edge
       when ``trst_n`` is asserted.
     - south-west

The TAP follows IEEE 1149.1 in its state machine and instruction register.
The instruction register is 4 bits and captures 4'b0001. Test-Logic-Reset,
whether reached by ``trst_n`` or by ``tms``, selects IDCODE and clears the
start bit. The block has no chip pins and so no boundary-scan register.
Codes not in the table select BYPASS.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 10 20 20 50

   * - Code
     - Instruction
     - Register
     - Use
   * - 4'h0
     - EXTEST
     - BYPASS
     - No boundary-scan register.
   * - 4'h1
     - SAMPLE/PRELOAD
     - BYPASS
     - No boundary-scan register.
   * - 4'h2
     - IDCODE
     - IDCODE (32 bits)
     - Reads 32'h0A5B_0001 in releases 1.1 to 1.3, 32'h1A5B_0001 in
       revision B (release 1.4), 32'h2A5B_0001 in revision B1 (release
       1.5), 32'h1A5B_1001 in derivative W (release 1.6), and in release
       1.7 32'h3A5B_0001 in revision C and 32'h2A5B_1001 in derivative W.
       Selected in Test-Logic-Reset.
   * - 4'h8
     - MBIST_CTRL
     - start (1 bit)
     - Capture-DR loads the current start bit, Update-DR writes it.
   * - 4'h9
     - MBIST_STATUS
     - status (13 bits, read only)
     - Capture-DR loads the status, Update-DR does nothing.
   * - 4'hF
     - BYPASS
     - BYPASS (1 bit)
     - Captures 0.

Data registers shift least significant bit first.

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 14 14 72

   * - Bit
     - Name
     - Meaning
   * - 0
     - running
     - A run is in progress.
   * - 1
     - done
     - The last accepted run finished. Cleared by the next accepted start and
       by ``rst_n``.
   * - 2
     - aborted
     - Since the last accepted start, a start was refused or ``rst_n`` was
       asserted. It is 1 after ``rst_n``.
   * - 3 to 12
     - pass[9:0]
     - 1 where the macro passed. Valid only while done is 1 and aborted is 0.

.. list-table:: Pass bits
   :header-rows: 1
   :widths: 16 84

   * - Bit
     - Macro
   * - pass[0], pass[1]
     - spill staging macros 0 and 1 (64 x 256)
   * - pass[2], pass[3]
     - fill staging macros 0 and 1 (64 x 256)
   * - pass[4] to pass[7]
     - bitmap macros for tile bits [12:11] = 0 to 3 (256 x 64)
   * - pass[8], pass[9]
     - prefetch queue macros 0 and 1 (256 x 32)

A BIST run starts when the start bit goes from 0 to 1. The write also clears
the ``tck`` copy of the pass bits. Once the start has crossed into ``clk``,
the block holds ``cmd_ready`` low for four cycles while it decides, and
accepts the start only if it is idle then: no tile tracked, no spill or fill
queued or in flight, no request on offer or queued on ``tb_req`` (a DROP
included), no AXI transaction outstanding, the bitmap clear finished, no
command in its input buffer and no answer waiting. A start that comes while
the block is busy is refused, which sets aborted and leaves the functional
state untouched. No answer is lost to a run, because a command taken before
the start is decided is answered first, and one offered later is taken after
the decision, or after the run.

An accepted run clears done and aborted, sets running, and runs March C- on
all ten macros at once. At the end it sets done and loads the pass bits,
which reach the TAP when done is seen in ``tck``. The status levels lag the
``clk`` side by up to three ``tck`` cycles. Done reads 1 from the same
``tck`` edge that loads the pass bits, and the block keeps its pass bits
through ``rst_n``, so a status that shows done always carries that run's
pass bits, even when ``rst_n`` follows the end of the run at once. For the
first four ``tck`` cycles after the Update-DR that writes start 1, the
status can still show the previous run's done and aborted bits (with the
pass bits already cleared), because the new start has not yet crossed into
``clk`` and back. A test program must wait those four cycles, or until
running or aborted changes, before it takes done as the end of the new run.

BIST overwrites the macros. At the end of a run the block empties its tile
table, its prefetch queue and its failed-record table, and clears the spill
bitmap again, with ``cmd_ready`` low for those 256 cycles. Every tile then
reads as having no spilled records, so data spilled before the run is lost.
The credit count is kept. To run BIST the command source must first RELEASE
every tile it still tracks, or reset the block.


Where requests meet
===================

Each row gives what a testbench may expect when two requests meet on one tile
or one resource. Where the order is free, either outcome passes.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - OPEN of a tile that is open
     - Answered OK at once. Nothing changes.
   * - OPEN of a tile whose OPEN is still filling
     - The second OPEN waits, holding the stream, until the first completes.
       It is then answered OK without traffic, after the first answer.
   * - OPEN of a closed tile
     - The tile is opened without traffic and answered OK.
   * - OPEN during a spill of that tile
     - Below the open limit, the OPEN waits and stops the spill. The SPILL
       request on offer on ``tb_req``, and at most one more that the block
       has queued behind it, still go. So some first records of the tile,
       possibly none and possibly all eight, are spilled. When their B
       responses have returned, the OPEN is carried out from the start and
       reads back exactly those records. The records never requested stay
       in the tile buffer. How many records were spilled is free.
   * - OPEN during a prefetch of that tile
     - Below the open limit, the OPEN waits and causes no reads of its own.
       When the tile buffer has taken the prefetch's last beat, the OPEN is
       answered OK. An error in a prefetched record shows on
       ``tb_fill_error`` and the error status, not in the answer. Whether the
       prefetch or the OPEN claims a tile that both reach in the same few
       cycles is free, and each record is read exactly once either way.
   * - CLOSE or RELEASE during a fill or a spill of that tile
     - Waits until the fill or spill settles, then is carried out. A CLOSE
       that then finds the tile not open (after a spill) raises PROTOCOL and
       is dropped. A CLOSE that waits on an OPEN's fill closes the tile once
       the OPEN is answered.
   * - CLOSE of a tile that is not open
     - PROTOCOL error, dropped.
   * - RELEASE of an open tile
     - The tile is closed and retired, and DROP is sent.
   * - RELEASE of a tile the block does not know, or a second RELEASE
     - Only DROP is sent.
   * - RELEASE followed by an OPEN of the same tile
     - The OPEN is not carried out until the tile buffer has accepted the
       DROP on ``tb_req``, so the DROP always comes before the OPEN's answer
       and never discards records written after it. This holds while the
       spill side is busy too, since the DROP waits behind SPILL requests
       already queued.
   * - ``tb_evict`` with no closed tile
     - ``tb_evict_ready`` stays low until a tile is closed by CLOSE or by a
       finished prefetch. The waiting request holds nothing else. It does
       not hold a CONFIG and does not stop a BIST start.
   * - ``tb_evict`` and a CLOSE, or two picks, in the same cycles
     - Whether the newly closed tile is a candidate for the pick is free. A
       tile being spilled is never picked again, so two picks never choose
       the same tile.
   * - Two closed tiles with equal distance and age
     - Possible only when a CLOSE and a finished prefetch land in the same
       cycle. Which is picked first is free.
   * - OPEN that would exceed ``MAX_OPEN`` open tiles
     - REFUSED with OPEN_LIMIT at once, whether the tile was closed,
       unknown or being spilled. The spill of a spilling tile is not
       stopped and goes on to its end. An OPEN of a tile that a prefetch is
       reading is refused once the tile buffer has taken the prefetch's
       last beat. Demand fills still running count as open.
   * - OPEN of an unknown tile when no entry is free
     - A closed tile is evicted, and the OPEN waits and is then carried out.
       With no closed tile it waits until one exists. The stream is held
       meanwhile.
   * - OPEN waiting for credits
     - The OPEN is parked and the stream goes on. CLOSE, RELEASE, PREFETCH
       and CONFIG behind it are carried out, and a CLOSE, RELEASE or OPEN of
       the parked tile waits until the OPEN is answered, holding the stream.
       No prefetch takes credits while the OPEN waits, and the OPEN takes
       its credits as soon as the count covers its records.
   * - Second OPEN that needs credits while one is parked
     - Waits, holding the stream, until the parked OPEN has taken its
       credits and issued its reads. Room can then come only from the tile
       buffer's evictions, which need a closed tile, so the command source
       must send the CLOSE or RELEASE that frees room ahead of such an OPEN
       when none is closed.
   * - OPEN with its credits while eight fill records are in flight,
       while an earlier OPEN's reads are still being issued, or while
       ``m_axi_arready`` holds back an earlier read
     - Waits, holding the stream, until its first read is issued.
   * - OPEN parked for credits and a prefetch that already holds credits
     - The prefetch keeps issuing its reads. Its credits were taken before
       the OPEN was parked.
   * - CONFIG with spills or fills in flight
     - Held until none is left and no AXI transaction is outstanding, then
       checked and applied. Whether queued prefetches start before it is
       applied is free, and the refusal rules use the state at that moment.
   * - CONFIG behind an OPEN parked for credits
     - Not held for the parked OPEN, but held for its reads once it has its
       credits. Which of the two is answered first is free. The refusal
       rules count the parked tile as tracked with its records spilled.
   * - B or R not OKAY
     - As in the AXI section above.
   * - Write fails with the failed-record table full
     - ``cmd_err_lost`` is set and stays set until ``rst_n``. Every fill
       read queued after that is flagged with ``tb_fill_error``, and an
       OPEN whose read is flagged is answered DATA_ERROR.
   * - Start of BIST while busy
     - Refused. aborted reads 1, done 0, pass bits 0. Traffic goes on.
   * - Start of BIST during a run
     - Ignored. The run goes on, but the write has cleared the ``tck`` copy
       of the pass bits, which is loaded again when the run ends.
   * - ``tb_credit`` at 255 KB granted and unused
     - The grant is lost. No error is raised.
   * - PREFETCH that does not fit in the queue
     - The whole packet is dropped and counted. The stream does not stall.
   * - PREFETCH of a tile that is tracked or has no spilled record
     - Skipped when it reaches the head of the queue.
   * - RELEASE of a tile still in the prefetch queue
     - The tile is skipped when it reaches the head, because its bits are
       clear.
   * - ``rst_n`` during any transfer
     - Every handshake stops at once. The partners reset with the block, and
       nothing of the transfer survives. Every spilled record is forgotten.
   * - ``trst_n`` during a TAP scan
     - The scan is lost, and ``tdo`` falls to 0 at once. Functional traffic
       and a BIST run go on.


Measured figures
================

The top-level testbench prints these lines. A figure is measured at the
ports.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Line
     - Measured as
     - Goal
   * - ``FIGURE spill_beats_per_cycle X``
     - W beats over the cycles from the first to the last W beat of a steady
       window of at least 16 whole records, in the workload run.
     - at least 1.0
   * - ``FIGURE fill_beats_per_cycle X``
     - ``tb_fill`` beats over the cycles of the same kind of window.
     - at least 1.0
   * - ``FIGURE first_read_latency_cycles N``
     - With the command's handshake at edge 0, ``m_axi_arvalid`` is first
       high just after edge N. The worst OPEN of the uncontended latency run
       counts, with credits already granted and every ready high.
     - at most 8
   * - ``FIGURE bist_cycles N``
     - ``clk`` cycles from the Update-DR that writes start 1 to the
       Capture-DR of the first status read that shows done, with reads back
       to back. This is an upper bound on the run.
     - at most 19,999

In the workload run spill and fill go on together at full rate, tiles mix
records of 1, 2 and 4 KB, the tile buffer and the AXI model never stall, and
every macro is active. Its activity is used for power and IR drop.


Derivative W
============

Derivative W (releases 1.6 and 1.7) is the phone part's function in a
landscape outline, 203.04 x 161.46 um, for an SoC whose shader core abuts
the block from the north and whose fabric lies to the south. Its ports,
widths, handshakes, budgets, drivers and loads are the phone part's. The
edges are turned a quarter-turn clockwise, and the Edge columns above give those of the phone
part, releases 1.1 to 1.5 and revision C.

.. list-table:: Pin edges of derivative W
   :header-rows: 1
   :widths: 26 20 38 16

   * - Interface
     - Phone part
     - Derivative W
     - Layers in derivative W
   * - tile-buffer port ``tb_*``
     - west
     - north. ``tb_spill`` over the spill pair's channel, ``tb_fill`` over
       the fill pair's, ``tb_req``, ``tb_credit`` and ``tb_evict`` between
       them.
     - M5, M7
   * - AXI4 master ``m_axi_*``
     - east, below the keep-out
     - south, west of the keep-out. AR under the bitmap group, W under the
       spill channel, AW and B between, R under the fill channel.
     - M5, M7
   * - command stream ``cmd_*``, ``test_mode``, ``scan_en``
     - south
     - west, above the centre
     - M4, M6
   * - ``scan_in``, ``scan_out``
     - south
     - west, each chain's pair at the west end of its strip
     - M6
   * - TAP ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - south-west
     - west, north end
     - M4, M6
   * - ``clk``, ``rst_n``
     - south, centre
     - west, centre
     - M4
   * - process-monitor keep-out, 24 x 24 um
     - north-east corner
     - south-east corner
     - no cells, no routing on M1 to M7

The budgets hold as before in all four modes: 500 ps on ``tb_*``, 625 ps on
``m_axi_*``, 560 ps on ``cmd_*`` and ``test_mode``, and 40% of their clock's
period on the scan and TAP pins. Outputs drive 5 fF on the north edge, where
the core abuts, and 10 fF elsewhere. The TAP reads the IDCODE 32'h2A5B_1001
in release 1.7 (32'h1A5B_1001 in release 1.6), whose part number field is
the derivative's own (16'hA5B1). Its scan chains are ordered otherwise
than the phone part's, so a tester needs the derivative's chain file and
patterns (Asabra-TSS scan chains and memory BIST, section Scan chains).
