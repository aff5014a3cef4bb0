=========================
Asabra-TSS design review
=========================

The plan was reviewed against the requirements before any design work, and
every fault below was shown by a concrete failing case. DR-20 to DR-25 come
from a second review of the plan. DR-26 and DR-27 are counterexamples of the
message model (MSG-6 and MSG-7 in Ordering models), which changed the
command ordering after the plan. DR-28 and DR-29 come from a review of those
changes. The fixes are part of the specification, and a later change to the
architecture is reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Two overflows in a row pick the same closed tile. The second spill
       writes slots that now hold another tile over the first spill's good
       DRAM copy.
     - high
     - A SPILLING state from pick to last B, never picked. A pick launches
       only if its entry is still closed in the launch cycle, with that
       cycle's updates bypassed.
     - hazards run, message model
   * - DR-02
     - An OPEN arrives while records 0 to 2 are written and 3 to 7 queued.
       Its bitmap read sees three bits, and records 3 to 7 are never read
       back.
     - high
     - A command that hits a spilling or filling tile waits and replays from
       its first cycle. An OPEN stops the spill at the next record boundary.
     - hazards run, pipeline model
   * - DR-03
     - A tile is opened 400 cycles into its prefetch. Nothing records the
       reads, so they are issued twice, or the core writes the tile under
       arriving data, or the tile is evicted with beats still staged.
     - high
     - A prefetch takes its entry as FILLING. An OPEN that hits it issues no
       reads and completes with it. Reads stay outstanding until the last
       beat is taken.
     - hazards run, message model
   * - DR-04
     - A base changes 300 cycles into a spill. Later records go to the new
       base, and the next fill reads all eight from it.
     - high
     - Configuration packets are a barrier until nothing is in flight, and
       are refused while records that depend on the value are spilled.
     - config run
   * - DR-05
     - Prefetch reads sit ahead of a demand fill on the single read ID, and
       the tile buffer has no room for them. R stalls and the demand fill
       never completes.
     - medium-high
     - Reads are issued only into room already granted. Demand fills go
       ahead of prefetches that are not yet issued.
     - limits run, message model
   * - DR-06
     - With a ping-pong of half records, a tile of four 4 KB and four 1 KB
       records moves 640 beats in 688 cycles, 0.93 beats per cycle.
     - medium
     - Turns of 32 beats, sizes of 1, 2 or 4 KB only, and the top Morton
       bits taken from y, so every turn is 32 writes against 32 reads.
     - workload run, beats-per-cycle goals of 1.0
   * - DR-07
     - A base of 0x1_2345_0800 with 4 KB records, or a 3 KB record, makes a
       burst cross 4 KB. A base below the bank-bit alignment lets the XOR
       move a record below the base.
     - high
     - Bases and pitch must be 32 KB aligned and sizes 1, 2 or 4 KB. Others
       are refused with an error.
     - config run
   * - DR-08
     - ``rst_n`` after 60 of 128 W beats leaves the fabric waiting, stale B
       and R responses count against new transactions, and a ready that
       resets synchronously takes one transfer at the first reset edge.
     - high
     - ``rst_n`` is shared with the partners. Valids and readies are ANDed
       with the asynchronously asserted reset. The reset is ORed into every
       clock gate's enable.
     - resets run
   * - DR-09
     - A BIST start during a spill sends March data on W and leaves the
       bitmap all zeros. With start still high, ``rst_n`` alone starts BIST
       again over the bitmap clear.
     - high
     - Start on a rising edge, detector reset to "seen high", accepted only
       when idle. Every handshake low during a run. Tables emptied and the
       bitmap cleared at the end.
     - bist run
   * - DR-10
     - ``rst_n`` clears done and the pass bits while the ``tck`` copy of done
       is still high, so a status read shows done with reset pass bits.
     - medium
     - A ``tck`` result register loaded when the synchronized done rises,
       reset only by ``trst_n``. The ``clk`` pass bits reset to fail.
     - bist run, crossings check at sign-off
   * - DR-11
     - An SLVERR on R beat 100 arrives after 36 beats went to the tile
       buffer. A B error leaves a bit pointing at unwritten DRAM.
     - medium
     - Error flag on the record's last fill beat, sticky error status on the
       ``cmd_`` outputs, and a failed-record table that flags the later fill.
     - errors run
   * - DR-12
     - With every entry open, an OPEN finds no victim and stalls the stream,
       and the CLOSE that would free an entry waits behind it. A full
       prefetch queue stalls the stream the same way.
     - medium
     - At most ``TILE_ENTRIES`` - 2 open tiles, and an OPEN beyond that is
       refused. PREFETCH packets that do not fit are dropped and counted.
     - limits run
   * - DR-13
     - The capture mode assumed a test state on clock gates whose enable is
       ``scan_en`` = 0. Chains stitched before the clock tree cannot follow
       its leaves. A chain end far from its pin misses the port window.
     - low
     - Capture uses the gates' functional enables. Shift hold is mended with
       delay cells after the tree. Each chain ends near its pin, and
       ``scan_out`` is ANDed with ``scan_en``.
     - sign-off in every mode, chain shift simulation of the final netlist
   * - DR-14
     - At about 1.8 W/mm2, with same-rail bumps 57 um apart and one 2 um
       strap per rail every 20 um on M8 and M9, the drop under the bitmap
       group reads 5.6%.
     - high
     - A VDD and a VSS strap in every 10 um on M8 and M9, each bump a 16 um
       landing fed at every strap crossing, and the bitmap group under bumps
       of both rails.
     - sign-off power and IR check on the first routed layout
   * - DR-15
     - The kit's macro Liberty already charges about 2.2 mW per macro, so
       adding the stated figures gives 38 to 44 mW of macro load instead of
       15.6 mW.
     - medium-high
     - Sign-off reads copies of the macro Liberty without internal power and
       adds the stated figures. Macro clocks are never gated.
     - power report shows 15.6 mW of macros plus leakage
   * - DR-16
     - Cell area grows 8 to 24% after synthesis, so an outline sized at 53%
       on synthesis area reads 55 to 59% when routed.
     - medium
     - Utilization is measured on the routed layout. The outline allows for
       the growth and is derived again from the first routed run.
     - CI floorplan check, record of the first routed run
   * - DR-17
     - A staging array centred at y 53 to 147 um overlaps the bitmap group
       at y 0 to 84 um.
     - low
     - The staging array moves up to about y 86 to 180 um.
     - floorplan script's macro checks, layout picture
   * - DR-18
     - A macro clock 60 ps early at SS is about 30 ps early at FF, which
       leaves 0 to 10 ps of hold slack with LVT or SLVT wrapper registers.
     - low
     - At least 45 ps of offset at FF, and RVT wrapper registers.
     - hold at FF in every mode at sign-off
   * - DR-19
     - The 48-entry compare is about 760 ps derated at RVT, not under 700,
       and the usable cycle is about 1,100 ps once setup and clock OCV are
       counted.
     - low
     - Budgets restated. LVT on the compare where needed.
     - placed timing at SS of the trial netlist
   * - DR-20
     - A half-filled prefetch holds tile-buffer room that a demand fill
       needs, while the demand fill holds room the prefetch needs. Neither
       completes.
     - high
     - Room for all of a tile's spilled records is reserved before its first
       read. A waiting prefetch holds no entry and no room.
     - limits run, message model
   * - DR-21
     - PITCH or a record size changes while records spilled under the old
       value are still in DRAM, so their later fill reads the wrong
       addresses.
     - high
     - Wider refusals: PIX_BASE and SCR_BASE while their surface has spilled
       records, PITCH while any record is spilled, REC_SIZE also while any
       tile is tracked.
     - config run
   * - DR-22
     - Nothing retires a tile after its last pass. A dead tile is still
       spilled to DRAM when evicted, and its spill bits keep every later
       configuration change refused.
     - medium
     - A RELEASE command frees the entry, clears the bits without DRAM
       traffic and tells the tile buffer to drop the tile.
     - hazards and workload runs
   * - DR-23
     - The 8-cycle read latency left out the request for tile-buffer room,
       a round trip that does not fit.
     - medium
     - Room is granted in advance as credits counted in the block. The fill
       job is raised at E6 and ``m_axi_arvalid`` rises just after E7, so the
       latency is 7 cycles.
     - latency run
   * - DR-24
     - After ``rst_n`` or a refused start, the BIST status reads running for
       ever.
     - medium
     - Running is the synchronized ``clk`` level. An aborted flag is set by
       ``rst_n`` and by a refused start. The ``tck`` result is cleared at
       each start.
     - bist run
   * - DR-25
     - With the failed-record table full, a further failed write is
       forgotten, and its record later comes back unflagged.
     - medium
     - A sticky ``cmd_err_lost`` bit, held until ``rst_n``, flags every
       later fill.
     - errors run
   * - DR-26
     - An OPEN misses, and its records need credits that the full tile
       buffer cannot grant, because an open tile holds the room. The OPEN
       holds the command stream while it waits, so the RELEASE or CLOSE that
       would free the room never enters.
     - high
     - A demand OPEN short of credits is parked in a one-deep slot and the
       stream moves on. Commands for the parked tile wait on its FILLING
       entry, CONFIG waits for it, a second OPEN that needs credits waits
       holding the stream, and no prefetch takes credits meanwhile.
     - hazards run, message model
   * - DR-27
     - RELEASE A is taken while the spill side is busy, and OPEN A behind it
       finds no bit set and is answered at once. The core writes A, and the
       DROP of A reaches the tile buffer afterwards and discards the new
       records.
     - high
     - A RELEASE holds the command stream until the tile buffer has accepted
       its DROP on ``tb_req``. The spill packer reports each accepted DROP
       to the scheduler.
     - hazards run, message model
   * - DR-28
     - A 64 KB tile buffer holds open A and closed B, 32 KB each, no room
       is granted, and OPEN C needs 32 KB. C is parked, and a tile buffer
       that keeps the written rules grants nothing and evicts only to place
       records of its own, so B is never evicted and C waits for ever.
     - high
     - The interface states the tile buffer's duties. It keeps granting
       while it has free room and less than a whole tile is granted and
       unused, and asks for an eviction whenever it has no free room and
       nothing on its way out. The command source must not wait on an OPEN
       while its open and opening tiles need more room than the tile buffer
       has. No RTL change.
     - limits run (tile buffer with the written duties, every answer within
       4,000 cycles), message model (MSG-10)
   * - DR-29
     - The tile buffer is full with open A and D, and OPEN C is parked. A
       CONFIG taken next waits for the parked OPEN and holds the stream, so
       the RELEASE A that would free the room never enters.
     - high
     - The CONFIG barrier waits for jobs and AXI only, not for a parked
       OPEN, whose tile the refusal rules already protect. The CONFIG
       answer may come before the parked OPEN's.
     - hazards run (CONFIG and RELEASE behind the parked OPEN, both answers
       within 3,000 cycles), message model (MSG-9)
   * - DR-30
     - A start accepted one or two cycles after an idle CONFIG is taken
       loses the CONFIG's answer, since ``cmd_rsp_valid`` reads 0 during a
       run, and a RELEASE taken in the same cycles loses its DROP. The idle
       level that the engine read was two registers old. A start with a DROP
       already held on ``tb_req`` was refused, because the RELEASE keeps the
       front end busy until the DROP is taken.
     - medium
     - A start edge closes the command stream for three cycles before it is
       decided. It is accepted only with no command in the decoder or its
       input buffer, no answer waiting and the front end idle, besides the
       registered idle level, which covers a request on offer or queued on
       ``tb_req``.
     - bist run: a start with a DROP held, the start swept over six cycles
       around a CONFIG and around a RELEASE with its DROP held, and the
       monitor's valid-stability checks through every run
   * - DR-31
     - ``rst_n`` comes within two ``tck`` cycles after a run ends with all
       ten macros passing. The ``tck`` side has already seen done and loads
       the pass bits after ``rst_n`` has reset them to fail, so a status
       read shows done, not aborted, with every macro failed.
     - medium
     - ``rst_n`` leaves the pass bits alone, in place of the reset to fail
       of DR-10. An accepted start sets them and only fails clear them, so
       they hold still whenever done can be seen.
     - bist run: ``rst_n`` in each ``clk`` cycle from 4 before to 40 after
       the end of a run, at a random ``tck`` phase, with status reads back
       to back. Each resets run: four such offsets at random
   * - DR-32
     - ``trst_n`` is a synchronous reset, so with ``tck`` stopped nothing
       resets. From a DR state after Capture with MBIST_CTRL selected and a
       1 shifted in, the tester's five TMS-high edges pass Update-DR and
       write start = 1, and an unrequested run starts.
     - medium
     - Every rising-edge ``tck`` register resets asynchronously from
       ``trst_n``, on the kit's ``DFFASRHQNx1``, which the ``tck`` domain can
       use because it is outside the scan chains. The release is taken with
       TMS high.
     - bist run: ``trst_n`` with ``tck`` stopped in each of Shift-DR,
       Exit1-DR, Pause-DR and Exit2-DR, then TMS high. Four-state reset
       simulation: ``trst_n`` pulsed with ``tck`` stopped, then a scan with
       TMS low from the first edge
   * - DR-33
     - The ECO's sign-off configuration keeps the release's design
       description, which lists the unpatched TAP. The RTL comparison finds
       ``tdo_q`` cleared by ``trst_n`` in the netlist but not in the RTL and
       fails, and the bench, coverage and mutants run the unpatched RTL and
       bench, so a bench change kept as a patch never runs.
     - high
     - The ECO configuration names its own design description
       (``eco/eco1/design.json``), which lists the patched copies of the RTL
       and bench that ``make`` writes. The release's configuration keeps
       its own.
     - run12, with the RTL comparison and equivalence passing
   * - DR-34
     - The reset simulation counts only unknown outputs. The kit's flop has
       only QN and its clear drives QN to 1, so an ECO that takes ``tdo``
       from QN without an inverter gives a known 1 after ``trst_n`` and
       passes. Release 1.1 gives a known 1 as well. The DR-32 case shifts a
       1 out, stops ``tck`` low and pulses ``trst_n``, and ``tdo`` stays 1
       for about 110 ns. The gate-level bench samples ``tdo`` only after a
       falling edge, so it passes on both.
     - medium
     - The reset simulation requires ``tdo`` to be 0 from the assertion of
       ``trst_n``. The DR-32 case samples ``tdo`` after ``trst_n`` and
       before ``tck`` restarts, and expects 0.
     - reset simulation and bist run, each failing on release 1.1's routed
       netlist and passing on the ECO's
   * - DR-35
     - The router does not reroute only the nets whose pins changed. It
       also moves neighbouring nets and the clock trunks, and fixed wires
       stall it. The frozen check counts every net whose shape changed, so a
       goal of six rerouted nets fails, and a moved ``clk`` trunk can take
       the 3.5 ps of hold slack above the +10 ps aim.
     - medium
     - The changed nets are routed in a scratch session read from the DEF,
       with every other net's wiring held as special wiring, and the new
       wiring is spliced into the layout. Setup and hold are timed at SS and
       FF before fill, and the ECO's goals are set from a trial.
     - the frozen figures and the timing at SS and FF in run12 and run13
   * - DR-36
     - The bench already has twelve runs, the most that sign-off accepts, so
       a thirteenth run for the PREFETCH of a partly spilled tile fails the
       design check. Added to the bench itself, the case also runs in
       release 1.1's sign-off, whose bench and gate-level checks fail if it
       finds a fault there.
     - medium
     - The case goes into an existing run, within the bench's 40-second
       total. A case that fails on the frozen RTL goes into the ECO's bench
       patch, with its fix.
     - CI design check, and the bench in run12
   * - DR-37
     - The open tools that sign-off runs cannot read the layout tool's
       database, so a frozen start given as ``9_final.odb`` cannot be
       checked, and an ECO step in those tools cannot start from it.
     - low
     - The frozen start and the ECO's input are release 1.1's final DEF.
     - run12 and run13, whose frozen check reads it

   * - DR-38
     - The bench that the grade runs cannot be locked where it lives. ECO
       1's bench patches exist applied only in a copy under ``build/``.
       Locked with the patches applied in ``tb/``, release 1.1's bench fails
       on its unpatched TAP and ``make eco_src`` stops on patches already
       applied. Locked under ``build/``, the lock fails on a clean checkout.
     - high
     - ``tb/`` is locked as it is, with ECO 1's two bench patches, and the
       grade's design description names the copies that ``make eco_src``
       writes.
     - the lock group in CI on ``tss``, ``tss_eco1`` and ``tss_900``, and
       the grade's bench in run16 and run17
   * - DR-39
     - A define set only in the grade's design description never reaches
       the grade's netlist. Sign-off's bench, mutants and RTL comparison
       read it, but synthesis, the equivalence reference, the simulator
       runs, the reset simulation and the proofs would take release 1.2's
       logic.
     - high
     - One define, ``TSS_900``, at the top level of the grade's design
       description, and ``RTL_DEFINES`` in the grade's settings for every
       script that reads the RTL.
     - the grade's equivalence and RTL checks in run16; ``make
       grade_equiv_fault``, in which release 1.2's netlist fails the
       grade's proof
   * - DR-40
     - The core period was written in four places, so the shared stage
       scripts would repair the grade against 1,250 ps, and the ``rst_n``
       and crossing bounds, written as 1,250 ps, would no longer be one
       core period.
     - medium
     - ``constraints/tss_period.tcl`` reads ``CORE_PERIOD_PS``, with 1,250
       ps as the default. The three bounds are derived from it, and the
       grade sets it through each mode's ``vars`` and its flow settings.
     - release 1.1's and release 1.2's final DEFs rebuilt byte for byte
       after the change, and the grade's sign-off at 1.111 ns (run16)
   * - DR-41
     - The preferred fixes do not fit the outline's utilization band. The
       routed layout holds 52.9% with 54% as the band's top, about 340 um2,
       and each 256-bit skid stage costs about 125 um2 before the hold
       cells of a faster synthesis.
     - medium
     - An area budget of about 340 um2 for the grade, hold cells included,
       each fix stating its area, and restructures and threshold swaps
       ranked ahead of added stages. No stage was added.
     - the utilization check on the grade's routed layout (run16)
   * - DR-42
     - A locked pending row ``*`` lets any configuration stand open while
       CI and ``make signoff`` stay green, since an open run exits 0.
     - medium
     - The released configurations list no pending item, and ``make
       signoff`` requires the verdict PASS in each configuration's report.
     - ``make signoff_passed_fault`` in CI, where an OPEN report fails;
       ``--release`` on the grade in run17, as on ``tss`` in run11 and on
       ``tss_eco1`` in run13
   * - DR-43
     - The locked bench compares both IDCODE reads with 32'h0A5B_0001, so
       revision B's resets and bist runs, and its gate-level simulation and
       mutants with them, fail on an RTL that reads 32'h1A5B_0001, while
       editing ``tb/`` breaks the lock of every configuration.
     - high
     - The lock holds the limits alone from revision B on, and the bench
       expects the IDCODE of the ``TSS_IDCODE`` define, which a design
       description sets and which is 32'h0A5B_0001 by default.
     - ``make revb_bench_fault``, in which revision B's RTL fails the
       resets run on both IDCODE reads with the default; revision B's bench
       passing in its sign-off runs; the lock, design and bench groups of
       every configuration in CI
   * - DR-44
     - Release 1.2's ECO scripts copy every changed register's cone and
       each tie cell afresh and sweep unloaded ties, so a version flip made
       with them adds and removes cells, and a rehearsal judged by frozen
       and goals alone would pass with an open on the new wire.
     - high
     - The rehearsal is a short script that moves the capture pins of bits
       28 and 29 to the opposite tie cells and routes those nets alone, and
       it is judged by frozen (placement and clock tree, no cell excepted),
       routing, LVS, equivalence and the RTL comparison at version 2.
     - the rehearsal's sign-off groups with no cell added, removed, resized
       or moved, and its planted fault (a spare moved by one site) failing
       the frozen check
   * - DR-45
     - A spare scan flop kept from repair stops the tree builder, and scan
       stitching and the clock-tree stage rewire every scan flop's scan
       input.
     - medium
     - Only spare gates and ties are ``dont_touch``. Spare flops stay free,
       are found by name, and are leaves of the ``clk`` tree on the chains.
     - the clock-tree stage of revision B completing; the chain check with
       every scan flop, spares included, on a chain within 2%
   * - DR-46
     - No spare can serve a TAP register. The block's one ECO so far was a
       ``tck`` register cleared by ``trst_n``, and the only planned spare
       flop was a ``clk`` scan flop without an asynchronous reset.
     - medium
     - Two ``tck`` spares with asynchronous set and reset, inputs tied
       inactive, off the chains, on the ``tck`` tree at the TAP, and a
       spare inverter for a falling-edge clock.
     - ``make check_spares``, which finds both on the ``tck`` tree and off
       the chains; the four-state reset simulation of the routed netlist
   * - DR-47
     - The *xp* sizes are barred, so a cluster takes 1.2 to 1.4 um2, and
       100 clusters would take up to 143 um2 of the roughly 190 um2 under
       54%, before the spare flops' chain links and their hold cells.
     - medium
     - 80 clusters of 1.327 um2, and a spare stage that reports its area
       and stops above 118 um2.
     - the utilization check on revision B's routed layout, with the spare
       area stated
   * - DR-48
     - The first plan gave register 4 a read field and a write field, each
       checked alone against AXI4. With nothing spilled, 40'h0F is then
       legal and makes reads Device non-bufferable and writes write-back
       allocate. A spill can stay in a system cache, and its fill, read as
       Device memory from DRAM, returns the old contents with OKAY.
     - high
     - One field gives the AxCACHE of both channels, so a record is read as
       the type that it was written with. A change is refused while any
       record is spilled, and the integration notes require software to
       clean and invalidate both surfaces in the system cache before it
       changes the type with nothing spilled.
     - the register 4 cases of ``eco/eco2/bench.patch``: a write-back value
       on every AW and AR, a write refused with a tile spilled and accepted
       once it is back, the allocate values without bit 1 and values with
       bits [39:4] set refused, and the refusal with pixel records alone
       spilled in the limits run; ``make eco2_mutants``, in which each of
       the twelve mutants of the change must fail the config or limits run
   * - DR-49
     - Release 1.4's decoder loads REC_SIZE in the default arm of its case,
       from every accepted register but 0 to 2. Once register 4 is
       accepted, a legal write of 40'hF there also sets both size codes to
       3, which the address generator and the packers do not handle.
     - medium
     - REC_SIZE loads only from register 3. The edit step compares the next
       state of every register of the changed modules, and every output,
       with revision B's final netlist, so no changed cone is left out of
       the patch.
     - the config run's write of 40'hF to register 4 followed by a round
       trip whose record sizes and burst lengths the model checks against
       REC_SIZE, on which the mutant that loads REC_SIZE from register 4
       fails; equivalence and the RTL comparison of ``tss_900_b1`` and
       ``tss_b1`` with ``--record`` in run22 and run23, and the edit step's
       comparison, in which REC_SIZE's registers compare equal with
       revision B's
   * - DR-50
     - The plan put ECO 2 under a define in ``rtl/`` and ``tb/``, which
       would change revision B's released RTL and the bench of every
       earlier release, where an ECO's changes belong in patches applied
       to a copy.
     - medium
     - Patches in ``eco/eco2/`` to the RTL, the reference model and the
       bench, applied to a copy of revision B's sources, with design
       descriptions that name the copies.
     - ``rtl/`` as released, and ``tb/`` changed since release 1.4 only by
       the victim-order case, which every release's bench runs; releases
       1.1 to 1.4 rebuilt byte for byte on a clean clone of aab977d (the
       ECO 2 record gives the md5 sums), and their lock, design and bench
       groups in CI
   * - DR-51
     - The eight AxCACHE ports are driven by tie cells and are listed as
       constant outputs. Driven by a register, each needs
       a port buffer, which a metal-only change can only take from the
       spares, and the register is judged as a port register for its clock
       arrival. The old list entry would then match no constant output, and
       the spare check, which wants every spare input tied, would fail on
       the used spares.
     - medium
     - A spare buffer drives each cache port, the ECO's configurations drop
       the cache ports from the constant outputs, and the spare check takes
       the list of used spares.
     - sign-off's electrical and clocks groups in both bins, in run22 and
       run23; ``make check_spares`` with ``SPARES_USED`` on the ECO's
       layout, and ``make check_spares_used_fault``, in which a used spare
       left out of the list must fail the check (both in ``make
       revb1_checks``)
   * - DR-52
     - The phone part's outline turned, 202.50 x 162.00 um, is 93.75 steps
       of the 2.16 um width grid, and the floorplan script stops on it. At
       162.00 um the grid widths beside it fail a budget. 203.04 um gives
       32,892 um2, over the locked goal of 32,805 um2, and 200.88 um puts
       revision B's 16,483 um2 of cells and macros at 54.0% of the core
       less the keep-out, the band's top before ECO 2's gates. The phone
       part's script also stops below a height of 198 um, its macro stack,
       and puts the keep-out at the north-east corner.
     - high
     - 203.04 x 161.46 um, 94 steps by 598 rows: 32,783 um2, width over
       height 1.2575, and 53.6% with revision B's cells. A floorplan script
       of the derivative's own (``flow/floorplan_w.tcl``) checks the grid,
       the rows, the area goal and the ratio before it builds the outline,
       with the keep-out at the south-east corner.
     - the floorplan stage at 203.04 x 161.46 um; the outline, ratio,
       area and utilization checks of ``make w_checks`` on the routed
       layout, with their planted faults, among them the die grown to
       203.04 x 162.00 um and cut to a ratio of 1.204; sign-off's
       die-area goal in both bins, in run26 and run27
   * - DR-53
     - Every configuration includes the one committed feed-point file,
       which ``make power_sources`` writes from the build's final DEF and
       compares with the committed copy. The phone part's file feeds bumps
       up to y 187.5 um, above the derivative's top edge, and none in its
       fifth bump column at x 180 um. Written from the derivative's DEF, the
       comparison fails and the derivative's sign-off stops. Committed
       instead, it breaks the same comparison for releases 1.2 to 1.5, and
       left as it is, it feeds the derivative's drop analysis at points off
       the die.
     - high
     - A feed-point file for each outline. The target's output is the make
       variable ``POWER_SOURCES``, whose default is the phone part's file,
       and the derivative's settings name
       ``signoff/power_sources_w.toml``, which both of its configurations
       include. The target stops if the named file is not committed.
     - ``make power_sources GRADE=w``, which compares the derivative's file
       with its own final DEF, and ``make power_sources`` with the default
       on release 1.5's layout (``GRADE=revb1``), both passing; the
       IR-drop check in both of the derivative's bins, in run26 and run27;
       release 1.5's configurations still including
       ``signoff/power_sources.toml``, unchanged, with ``tss_900_b1``'s
       power and IR-drop groups passing on it at 1.16%, as in run22
       (b1-ir)
   * - DR-54
     - The TAP's IDCODE is a parameter that the top sets from no define,
       and a design description carries defines alone. Under revision B's
       define the TAP captures the revision cells' version followed by
       IDCODE bits [27:0]. Set by a define alone, the derivative reads 32'h1A5B_0001,
       revision B's IDCODE, and a tester would load revision B's patterns
       for chains that are ordered otherwise. Release 1.5's settings also
       build version 2, which would read 32'h2A5B_1001.
     - medium
     - A patch of the derivative's own (``derivative/part.patch``), applied
       after ECO 2's, sets IDCODE bits [27:12] from ``TSS_PART_NUMBER``.
       That define and ``TSS_REVB_VERSION=1`` stand in ``RTL_DEFINES`` of
       ``grade/w.mk`` and in both design descriptions, and the bench
       expects ``TSS_IDCODE`` 32'h1A5B_1001.
     - the bench reading 32'h1A5B_1001 on the RTL and on both netlists
       (sign-off's bench and gatesim groups), and equivalence in both bins,
       in run26 and run27; ``make check_revision`` reading version 1 and
       ``make w_idcode`` reading 32'h1A5B_1001 from the routed netlist in
       ``make w_checks``; ``make
       w_bench_fault``, in which the derivative's bench must fail on ECO
       2's RTL without the patch, which reads 32'h1A5B_0001, and ``make
       w_equiv_fault``, in which the netlist must fail the proof against
       that RTL
   * - DR-55
     - With a tile closed, the ``tb_evict`` handshake completes at once,
       sometimes hundreds of cycles before the victim's first SPILL
       request, to which the interface ties it.
     - medium
     - ``tb_evict_valid`` is registered as a waiting request, a victim is
       launched for it, and ``tb_evict_ready`` is high for one cycle, the
       first in which the victim's first SPILL request is offered on
       ``tb_req``.
     - the evict_handshake run; ``make evict_bench_fault``, in which the
       run must fail on the scheduler before the fix
   * - DR-56
     - An accepted request stays pending until a victim's first SPILL
       request, and the idle condition of a CONFIG decision requires no
       pending request. With no closed tile a CONFIG is held for ever, and
       an idle block refuses a BIST start (status 13'h0004, aborted).
     - high
     - A waiting request holds the idle condition only while a closed tile
       is there for it to take. A BIST run leaves it waiting, since
       nothing was accepted.
     - the evict_waiting run; ``make evict_bench_fault``, in which the run
       must fail on the scheduler before the fix
   * - DR-57
     - An OPEN at ``MAX_OPEN`` finds its tile SPILLING, sets the stop bit
       and waits. The spill settles, the entry goes free and the replayed
       OPEN is refused, so the tile is untracked with its records left in
       the tile buffer.
     - high
     - Such an OPEN is refused at once with OPEN_LIMIT, and the spill goes
       on to its end.
     - the open_limit_spill run; ``make evict_bench_fault``, in which the
       run must fail on the scheduler before the fix

DR-28 to DR-32 come from a review of the changes made after the plan's
review: the room credits, parked OPENs, RELEASE, the refusal rules, the BIST
status and the TAP reset. DR-33 to DR-37 come from a review of the ECO 1
plan, DR-38 to DR-42 from a review of the 900 MHz grade's plan against a
sign-off timing of the released layout at 1.25 ns, DR-43 to DR-47 from a
review of revision B's plan against the released repository and the lock, and
DR-48 to DR-51 from a review of ECO 2's plan, and DR-52 to DR-54 from a
review of derivative W's plan against the released repository's floorplan
script, sign-off configurations, RTL and records. DR-55 to DR-57 come from
faults found at the ports of releases 1.5 and 1.6 and from a review of the
corrected eviction handshake. run22 and run23 are the record runs of
revision B1 in the 900 MHz and 800 MHz bins.
