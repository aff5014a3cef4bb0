============================
Asabra-TSS integration notes
============================

Asabra-TSS is hardened as one flat block, ``tss``, and placed once beside
each of the GPU's eight shader cores. The core abuts the block's west edge,
where the 256-bit tile-buffer port faces the core's tile buffer. The AXI4
master leaves from the east edge towards the GPU fabric. The command
stream, the clocks and resets, ``test_mode``, the scan pins and the TAP come
in along the south edge, and the north edge has no signal pins. The SoC's
process monitor sits in a keep-out at the block's north-east corner. These
notes give what the SoC needs to place, wire, supply and time the block.
The ports themselves are specified in the Asabra-TSS interface, and the
test access in Asabra-TSS scan chains and memory BIST.

The block was built and signed off in orientation N. Any other orientation
moves the keep-out and the supply landings, and the drop figures below then
no longer hold.

Revision B (release 1.4) is one layout for both bins: one GDS, one LEF
and one netlist, with two sets of timing views, the 900 MHz bin's
(``tss_900_b``, ``clk`` at 1.111 ns) and the 800 MHz bin's (``tss_b``,
``clk`` at 1.25 ns). It uses the same socket as the releases before it, and
it holds spare cells for later metal-only changes. ``make revb_handoff``
builds both sets, each with the core period of its bin written into its
constraints.

Revision B1 (release 1.5) is revision B changed by metal alone, with the
same base layers, socket and bins (``tss_900_b1`` and ``tss_b1``). It makes
the AXI cache attribute a configuration register, which puts a duty on the
SoC's software (see AXI memory type).

Derivative W (releases 1.6 and 1.7) is the phone part's function laid out
anew for a second SoC, a tablet part, whose shader core abuts the block from
the north. Its outline, pins, keep-out corner, supply feed points, IDCODE
and chain file are its own (see Derivative W). The rules on clocks, resets,
the AXI memory type and the port budgets hold for it on its own edges, while
the layout figures of run10 do not. These notes call releases 1.1 to 1.5 and
revision C the phone part.

Release 1.7 corrects the scheduler in both parts and is two new layouts:
revision C, the phone part (``tss_900_c`` and ``tss_c``), and derivative W
at version 2. The ``tb_evict`` handshake now completes in the first cycle in
which the victim's first SPILL request is offered on ``tb_req``, which can
come long after the request, so the tile buffer must hold
``tb_evict_valid`` high until then, as the handshake rules have always
required. A request that waits for a closed tile no longer holds a CONFIG
or stops a BIST start. An OPEN of a spilling tile at the open limit is
refused at once with OPEN_LIMIT, and the spill goes on. Revision C's ports,
pins, layers, outline and LEF abstract are release 1.5's, so it drops into
the same socket, while its IDCODE (32'h3A5B_0001) and chain file are new.
``make revc_handoff`` builds its views for both bins. The derivative also
reads a new IDCODE (32'h2A5B_1001) and has a new chain file, and the test
program must take each part's chain file from that part's hand-off views.

The 900 MHz grade (``tss_900``) uses the same socket. Its outline,
keep-out, ports and every pin's position, layer and order are release 1.2's,
and its port budgets are the same absolute figures, so the notes below hold
for it unchanged, with ``clk`` at 1.111 ns in place of 1.25 ns. Its own
figures are given where they differ, from run16 (run record 900 MHz grade:
closure and sign-off), and its hand-off views come from ``make
grade_handoff``, with the core period written into the constraint set.

Layout figures are read from run10, the layout of the SRAM clock lead fix
on the frozen outline, recorded in the run records SRAM clock lead at the
earliest register and Closure on the frozen outline, with the review fixes.
Tables that hold them name run10. Coordinates are in um from the block's
south-west corner.


Outline and keep-out
====================

The outline is a rectangle 1.25 times as tall as it is wide, sized for 53%
utilization of the routed cells and macros. The core sits 2.16 um inside
the die on all sides.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Frozen outline, run10
   * - die
     - 162.00 x 202.50 um
   * - core
     - 157.68 x 198.18 um
   * - keep-out
     - x 138.00 to 162.00, y 178.50 to 202.50
   * - utilization
     - 52.9% of the core less the keep-out

The keep-out is 24 x 24 um at the north-east corner of the die. The block
has a placement blockage and routing blockages on M1 to M7 there, and
none of its cells or M1 to M7 shapes (checked by
``make check_layout_final``). Only the block's M8 and M9 power straps cross
it. The process monitor can therefore be placed in it and wired on M1 to
M7 from the north and east, where the block has no pins along those parts
of its edges. No other SoC signal may cross the block, whose signals use
M1 to M7 everywhere else and whose M8 and M9 carry power only.


Pins
====

Pins sit on the west, east and south edges only. The signal pins are on M4
and M6 on the west and east edges and on M5 and M7 on the south edge, and
the LEF abstract of the hand-off gives their exact shapes.

.. list-table:: Pins by edge (run10)
   :header-rows: 1
   :widths: 12 22 32 10 24

   * - Edge
     - Layers
     - Ports
     - Pins
     - Span
   * - west
     - M4 (325), M6 (234)
     - ``tb_*``
     - 559
     - y 0.78 to 197.01
   * - east
     - M4 (412), M6 (284)
     - ``m_axi_*``
     - 696
     - y 0.78 to 176.40, below the keep-out
   * - south
     - M5 (79), M7 (79)
     - ``cmd_*``, ``test_mode``, ``scan_*``, ``clk``, ``rst_n``, the TAP
     - 158
     - x 23.72 to 159.18
   * - north
     -
     - none
     - 0
     -

.. list-table:: Pin groups (run10)
   :header-rows: 1
   :widths: 14 50 36

   * - Edge
     - Ports
     - Place
   * - west
     - ``tb_req``, ``tb_credit``, ``tb_evict``
     - y 20.7 to 40.8
   * - west
     - ``tb_fill_data``, the ``tb_fill`` controls and ``tb_spill_ready``
     - y 86.9 to 109.5
   * - west
     - ``tb_spill_valid``
     - y 138.3
   * - west
     - ``tb_spill_data``
     - y 145.6 to 197.0
   * - east
     - B channel (``m_axi_bvalid``, ``m_axi_bresp``)
     - y 2.2 to 2.3
   * - east
     - AW and AR channels, ``m_axi_wstrb``
     - y 2.4 to 89.4
   * - east
     - ``m_axi_bready``, ``m_axi_rready``
     - y 59.9 and 86.4
   * - east
     - ``m_axi_rdata``, ``m_axi_rvalid``, ``m_axi_rresp``
     - y 93.7 to 140.6
   * - east
     - ``m_axi_wdata``, ``m_axi_wlast``, ``m_axi_wready``
     - y 138.3 to 161.6 (``m_axi_wvalid`` at 85.8)
   * - south
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - x 23.7 to 24.0
   * - south
     - ``cmd_*``
     - x 30.1 to 72.4
   * - south
     - ``clk``, ``rst_n``
     - x 80.99, 82.00
   * - south
     - ``test_mode``, ``scan_en``
     - x 84.01, 59.92
   * - south
     - ``scan_in``, ``scan_out``
     - x 32.0 to 159.2, each pair 1 um apart

The inputs that the block does not read (``tb_spill_last``,
``m_axi_rlast``, ``m_axi_bid``, ``m_axi_rid`` and ``cmd_data[55:54]``) still
have pins, placed wherever the pin placer found room, for example
``tb_spill_last`` at y 0.78 and ``m_axi_rlast`` at y 176.40.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 10 34 16 40

   * - Clock
     - Period
     - Driver assumed
     - Insertion delay, pin to registers (run10)
   * - ``clk``
     - 1.25 ns in ``func``, ``capture`` and ``bist``, 10 ns in ``shift``
     - ``BUFx8_ASAP7_75t_R``
     - 363 ps at SS, 262 ps at TT, 204 ps at FF
   * - ``tck``
     - 20 ns
     - ``BUFx8_ASAP7_75t_R``
     - 135 ps at SS, 96 ps at TT, 75 ps at FF

``clk`` is the core clock and the scan clock. In scan the SoC's clock
controller gives 100 MHz for shift and two pulses 1.25 ns apart for capture,
both on this pin. ``tck`` is asynchronous to ``clk``, and the block has no
other clock, no generated clock and no clock output. Both clocks carry 40 ps
of setup and 8 ps of hold uncertainty in the constraints.

The insertion delay is the mean arrival at the block's registers, which is
also the reference of the port budgets below. The SoC's tree should
therefore reach the ``clk`` pin this much ahead of the neighbours'
registers. In run10 the ``clk`` tree reaches 9,706 clock pins with 32 ps of
skew, and at SS all port registers lie within 11 ps of the mean arrival,
against a limit of 62.5 ps. The SRAM clocks are never gated.


Resets
======

.. list-table:: Resets
   :header-rows: 1
   :widths: 10 28 24 38

   * - Reset
     - Assertion
     - Minimum length
     - Release
   * - ``rst_n``
     - Asynchronous. All valid and ready outputs fall at once.
     - 4 rising edges of ``clk``, with ``clk`` running
     - Through a two-flop synchronizer. The block leaves reset at the second
       ``clk`` edge after the release and clears its spill bitmap, with
       ``cmd_ready`` low, for the next 256 cycles.
   * - ``trst_n``
     - Asynchronous, with ``tck`` stopped or running. The TAP enters
       Test-Logic-Reset and ``tdo`` falls to 0 at once.
     - 20 ns, one ``tck`` period
     - While ``tms`` is high.

``rst_n`` is shared with the tile buffer, the AXI fabric port and the
command source, which must reset with the block as AXI's ARESETn requires,
so that no burst or record is left half sent. The tile buffer must hold
``tb_credit`` low at the first two ``clk`` edges after the release, since a
grant there can be lost. The Asabra-TSS specification, section Resets,
derives the minimum of 4 edges.

``trst_n`` resets the TAP controller and every ``tck`` register, the ``tdo``
flop included (see Test access). The block has no power-on reset,
so the SoC must assert ``trst_n`` at power-up, as IEEE 1149.1 requires of
the test logic, and hold it low during scan. It may also stay low whenever
the TAP is unused. The 20 ns minimum covers the 10 ns bound that the
constraints put on the ``trst_n`` tree.

Either reset may be released first. A reset of one domain alone leaves the
other running, as the Asabra-TSS interface, section Clocks and resets,
describes. A BIST run needs ``rst_n`` released and the bitmap clear
finished, which takes about 260 ``clk`` edges from the release.


AXI memory type
===============

From release 1.5 on, every AW and AR carries the value of configuration
register 4, AXI_CACHE, as its AxCACHE. It resets to 4'b0011 (normal,
non-cacheable, bufferable), the attribute of every earlier release, so a
system whose software never writes it sees release 1.4's traffic. In an SoC
with a system cache, a write-back allocating type such as 4'b1111 lets the
records that come back on a tile's next pass be read from the cache rather
than from DRAM. Where the surfaces must bypass the cache, the reset value stays.
The legal values and their memory types are listed in the Asabra-TSS
interface, section AXI4 master.

The block refuses a change of AXI_CACHE while any record, pixel or scratch,
is spilled. It answers REFUSED and raises the CONFIG error, so software
should check the answer and try again once the spilled tiles have been
opened or released. A record is then never read with another memory type
than it was written with.

That check cannot see the system cache. Dirty lines left there by spills
under a cacheable type can be evicted after the change over records written
under the new type, and a cacheable type can hit stale lines of records
written before. Software must therefore change the memory type with nothing
spilled, in these steps:

1. Bring back or release every spilled tile, and keep the block from
   spilling until step 3 is answered. A block with no closed tile has no
   victim, so it cannot spill.
2. Clean and invalidate both surfaces in the system cache, the pixel
   surface from PIX_BASE and the scratch surface from SCR_BASE, over the
   extent that PITCH and REC_SIZE give them.
3. Send the CONFIG of register 4 and check that it is answered OK.


Port budgets
============

A budget is the part of the period left to the outside of the block, counted
from the mean clock arrival at the block's registers. An input may arrive at
its pin up to the budget after a clock edge there, and the block makes an
output valid at its pin the budget before the next edge. Each port is
registered next to its pin, so no budget passes a macro. The budgets hold in
all four modes, since the neighbours' delays do not change in test.

.. list-table:: Budgets in ps (all modes unless named)
   :header-rows: 1
   :widths: 22 10 25 25 18

   * - Ports
     - Edge
     - Input delay, max and min
     - Output delay, max and min
     - Load
   * - ``tb_*``
     - west
     - 500 and 0
     - 500 and 0
     - 5 fF
   * - ``m_axi_*``
     - east
     - 625 and 0
     - 625 and 0
     - 10 fF
   * - ``cmd_*``
     - south
     - 560 and 0
     - 560 and 0
     - 10 fF
   * - ``test_mode``
     - south
     - 560 and 0
     -
     -
   * - ``scan_en``, ``scan_in``
     - south
     - 4,000 and 0 in ``shift``, 500 and 0 otherwise
     -
     -
   * - ``scan_out``
     - south
     -
     - 4,000 and 0 in ``shift``, 500 and 0 otherwise
     - 10 fF
   * - ``tms``, ``tdi``
     - south
     - 8,000 and 0 (``tck``)
     -
     -
   * - ``tdo``
     - south
     -
     - 8,000 and 0 (``tck``)
     - 10 fF

Inputs are taken as driven by ``BUFx4_ASAP7_75t_R`` and each clock by
``BUFx8_ASAP7_75t_R``. A longer wire from the SoC's driver must be buffered
so that the pin sees no worse a transition. The west outputs drive 5 fF
because the core abuts, and the others 10 fF. Each port that switches has
a buffer at its pin, so each pin meets a single buffer inside the block.

.. list-table:: Pins held constant by mode
   :header-rows: 1
   :widths: 16 84

   * - Mode
     - Held
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``test_mode`` 1, ``trst_n`` 0
   * - ``capture``
     - ``test_mode`` 1, ``scan_en`` 0
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0

Four paths need care in the SoC's timing, since they do not start or end
at a clocked register of the block.

* ``rst_n`` reaches all valid and ready outputs without a clock edge,
  through the synchronizer's asynchronous clear in ``func`` and ``bist`` and
  straight through the bypass in ``shift`` and ``capture``. The constraints
  bound it to 1,250 ps from the pin, with no hold check.
* ``trst_n`` is bound to 10,000 ps, half a ``tck`` period, with no hold
  check.
* ``trst_n`` also reaches ``tdo`` without a ``tck`` edge, through the
  asynchronous clear of the ``tdo`` flop, its inverter and the port buffer.
  The SoC needs no timing on it, since a tester compares ``tdo`` only in
  Shift-IR and Shift-DR.
* ``scan_en`` reaches each ``scan_out`` through an AND2 and the port
  buffer. It is timed in ``shift``, where run10 had 1.74 ns of slack at SS.

The crossings between ``clk`` and ``tck`` lie inside the block and are
bounded by one core period there.


Supply
======

The SoC's bumps sit on a 40 um grid over the block, with VDD and VSS
alternating as a checkerboard, so each rail has a bump every 57 um on the
diagonals. The grid must start 20 um in from the block's south-west corner
with a VDD bump, as below. The frozen outline holds 4 x 5 bumps.

::

     y (um)
     180   VDD   VSS   VDD   VSS   (landing on the keep-out)
     140   VSS   VDD   VSS   VDD
     100   VDD   VSS   VDD   VSS
      60   VSS   VDD   VSS   VDD
      20   VDD   VSS   VDD   VSS
            20    60   100   140   x (um)

M1 and M2 carry the cell rails. Straps on M5 to M7 tie them up to a mesh on
M8 and M9, which carry power only and are the block's supply pins.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 12 14 14 16 44

   * - Layer
     - Direction
     - Width, um
     - Pitch, um
     - Note
   * - M1, M2
     - horizontal
     - 0.018
     - 0.27, one per row
     - Cell rails.
   * - M5
     - vertical
     - 0.12
     - 5.4
     - VDD and VSS pair, vias down to the SRAMs' M4 supply bars.
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - VDD and VSS pair.
   * - M7
     - vertical
     - 0.544
     - 10.8
     - Ties the lower grid to the mesh.
   * - M8
     - horizontal
     - 2.0
     - 10 per rail
     - VSS centres at 2.5 um past each 10 um line from the die's south
       edge, VDD at 7.5 um, out to the die edges.
   * - M9
     - vertical
     - 2.0
     - 10 per rail
     - The same offsets from the die's west edge, out to the die edges.

The M1 to M7 grid stops at the keep-out, and the bump over it feeds M8 and
M9 only. The straps run to the die edges so that the SoC's mesh can meet
them on the same 10 um pitch.

We take each bump as a 16 um square landing, under which two straps of its
rail pass on each of M8 and M9. The drop analysis feeds each rail at each
crossing of its M8 and M9 straps under a landing, four points per bump
and 40 per rail. ``scripts/power_sources.py`` writes these points from the
routed DEF into ``signoff/power_sources.toml``. A smaller landing or a
shifted grid gives fewer feed points and a larger drop.


IR drop and power
=================

The requirement is a static drop of at most 3% per rail at 1.25 times the
peak load. Drop is linear in load current, so that is 2.4% at peak load,
which sign-off holds the block to. Peak load is the testbench's workload
run, spill and fill together at full rate with every macro active, with the
stated macro powers (2 mW for each 64 x 256 macro, 1.5 mW for each
256 x 64 and 0.8 mW for each 256 x 32).

.. list-table:: Power and drop at peak load, SS (run10)
   :header-rows: 1
   :widths: 56 44

   * - Figure
     - Value
   * - power
     - 26.6 mW
   * - of which macros
     - 17.1 mW, with the stated 15.6 mW and 1.3 mW of leakage
   * - of which registers, clock network, other logic
     - 5.3 mW, 2.3 mW, 1.9 mW
   * - leakage, included above
     - 1.4 mW
   * - current per rail at 0.63 V
     - 42 mA
   * - static drop, VDD
     - 0.80% (5.06 mV)
   * - static drop, VSS
     - 0.78% (4.94 mV)
   * - worst place, both rails
     - in the bitmap channel, at the clock buffer of
       ``u_residency.u_bitmap0``, ``macro_clock_buffer_4`` (111.6, 44.0) on
       VDD and (111.6, 43.7) on VSS
   * - limit
     - 2.4%

The block's drop is measured from its feed points down to the cells. At 1.25
times peak load it is 1.00% on VDD, the worse rail, so the block takes a
third of the rail's 3%, and 2.00% (12.6 mV at 0.63 V) is left for the bumps,
the package and the rest of the supply above the landings. The
specification's planning estimate of about 58 mW is superseded by the figure
above. Sign-off reports power at SS only.

The 900 MHz grade takes the macro powers scaled by 900/800 (2.25, 1.6875
and 0.9 mW), since a macro's power follows its access rate. On its
workload at 1.111 ns it draws 29.6 mW, 19.1 mW of it in the macros and 1.4
mW of leakage, and its static drop at peak load is 0.97% (6.1 mV) on the
worse rail (run16), against the same 2.4% limit.

Figures that are estimates
--------------------------

The ASAP7 SRAM macros have a typical view only, and the kit has no layout
for them. These figures rest on that and are estimates:

* timing of paths into or out of the SRAMs, which is signed off with a
  10% derate on the macro, including the SRAMs' input hold at FF,
* the macro power (the stated figures plus the typical view's leakage), and
  with it the total power, the rail current and the IR drop,
* DRC and LVS, which treat the SRAMs as black boxes with their LEF pins.

The activity for power comes from a simulation without cell delays, so
glitch power is left out. The port budgets and the Liberty views of the
block do not rest on the SRAM views, since all ports are registered.


Test access
===========

The 16 scan chains, 13 of 597 flops and three of 598, go to the SoC's test
controller on ``scan_in`` and ``scan_out``, with ``scan_en`` and
``test_mode``. The TAP joins the SoC's JTAG network as a device with a 4-bit
instruction register and no boundary-scan register. ``tdo`` is driven 0
outside Shift-IR and Shift-DR and is never released to high impedance, so it
can feed a daisy chain or a multiplexer but cannot share a wire with other
TDO outputs. Its flop launches on the falling edge of ``tck`` and is
cleared by ``trst_n``, so ``tdo`` is 0 from the assertion of ``trst_n``,
with ``tck`` running or stopped. In release 1.1 the flop had no reset, and
``tdo`` kept its last value from the assertion of ``trst_n`` until the first
falling edge of ``tck``, which ECO 1 (release 1.2) corrected. Releases 1.1
to 1.3 read the IDCODE 32'h0A5B_0001, revision B (release 1.4) reads
32'h1A5B_0001, revision B1 (release 1.5) 32'h2A5B_0001 and revision C
(release 1.7) 32'h3A5B_0001. From revision B on, the version field comes
from four revision cells at the TAP, so each metal revision of base B raises
it by one without new base layers. The manufacturer field is 0 in the
hardened netlist, so a value for the chip needs a new netlist. The settings for each test mode, the chains and the
BIST sequence are in Asabra-TSS scan chains and memory BIST.


Hand-off views
==============

``make handoff`` builds the views below into ``build/handoff/`` from the
final routed layout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The routed and filled layout with the standard cells merged. The ten
       SRAMs are references without layout, to be merged from the memory
       views at the SoC.
   * - LEF abstract
     - Outline, signal pins with their layers, the VDD and VSS straps on M8
       and M9 as supply pins, and blockages on the routing layers, with the
       keep-out corner left free below M8.
   * - Liberty
     - Timing models of the block in ``func`` and ``shift`` at SS, TT and
       FF, written from the routed layout and its parasitics. The ``func``
       model also stands for ``bist`` and, except at ``rst_n``, for
       ``capture``.
   * - Netlist
     - The routed gate-level netlist with the scan chains stitched, with
       the taps, fill and decap (``tss.v``) and without them
       (``tss_logic.v``).
   * - SPEF
     - Parasitics extracted from the routed layout.
   * - SDC
     - One constraints file per mode (``func``, ``shift``, ``capture`` and
       ``bist``) with ``tss_common.tcl``, which counts each port budget from
       the mean clock arrival at the port registers through a procedure
       of the sign-off tools. A resolved copy of each mode
       (``tss_MODE_resolved.sdc``) needs no such procedure. It holds the
       constraints as sign-off resolved them at SS, in ns, with each budget
       counted from one reference register (``-reference_pin``).
   * - Chain file
     - The 16 chains, each flop in shift order from ``scan_in`` to
       ``scan_out``, lockup latches included.


Derivative W
============

Derivative W is a new layout of the phone part's function in a landscape
outline, with its own part number. It is not the phone part turned, so its
LEF abstract, pins, GDS, netlist and timing views are its own, and no view
of the phone part can stand in for one of the derivative's. It is built
and signed off in orientation N, with the tile-buffer port on the north
edge, where the core abuts, and the AXI4 master on the south edge.

Outline and keep-out
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Derivative W
   * - die
     - 203.04 x 161.46 um, 32,783 um2
   * - core
     - 198.72 x 157.14 um
   * - keep-out
     - x 179.04 to 203.04, y 0 to 24

The keep-out is 24 x 24 um at the south-east corner of the die, with the
same placement and routing blockages on M1 to M7 as the phone part's, and
only the block's M8 and M9 straps cross it. The east edge has no pins, and
the AXI pins stop 2 um west of the keep-out, so the process monitor can be
wired on M1 to M7 from the south and east.

Pins
----

The signal pins are on M5 and M7 on the north and south edges and on M4
and M6 on the west edge. The floorplan holds each group to the span below,
and the derivative's LEF abstract gives every pin's exact shape.

.. list-table:: Pin groups of derivative W, spans allowed by the floorplan
   :header-rows: 1
   :widths: 12 46 28 14

   * - Edge
     - Ports
     - Span
     - Layers
   * - north
     - ``tb_spill_*``
     - x 37.1 to 85.1
     - M5, M7
   * - north
     - ``tb_req_*``, ``tb_credit``, ``tb_evict_*``
     - x 86.1 to 130.6
     - M5, M7
   * - north
     - ``tb_fill_*``
     - x 131.6 to 179.6
     - M5, M7
   * - south
     - AR channel (``m_axi_ar*``)
     - x 4.0 to 36.1
     - M5, M7
   * - south
     - W channel (``m_axi_w*``)
     - x 37.1 to 85.1
     - M5, M7
   * - south
     - AW and B channels (``m_axi_aw*``, ``m_axi_b*``)
     - x 86.1 to 130.6
     - M5, M7
   * - south
     - R channel (``m_axi_r*``)
     - x 131.6 to 177.0
     - M5, M7
   * - west
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - y 135.5 to 157.5
     - M4, M6
   * - west
     - ``cmd_*``, ``test_mode``, ``scan_en``
     - y 86.7 to 110.7
     - M4, M6
   * - west
     - ``clk``, ``rst_n``
     - y 80.7 and 79.7
     - M4
   * - west
     - ``scan_in``, ``scan_out``
     - y 4.0 to 130.5, each pair 1 um apart at the west end of its chain
     - M6

Supply
------

The bumps follow the phone part's rule on the new outline: a 40 um grid
from 20 um in at the south-west corner with a VDD bump there, VDD and VSS
alternating, 5 x 4 bumps.

::

     y (um)
     140   VSS   VDD   VSS   VDD   VSS
     100   VDD   VSS   VDD   VSS   VDD
      60   VSS   VDD   VSS   VDD   VSS
      20   VDD   VSS   VDD   VSS   VDD   (landing on the keep-out)
            20    60   100   140   180   x (um)

The grid, strap widths and offsets are the phone part's, and the M8 and M9
straps run out to the die edges on the same 10 um pitch. The drop analysis
feeds each rail at every crossing of its M8 and M9 straps under each of its
landings, as for the phone part. The derivative's own file,
``signoff/power_sources_w.toml``, lists these points from its routed DEF,
and the phone part's ``signoff/power_sources.toml`` does not apply to it.

Test access
-----------

The TAP and the scan pins work as in the phone part, on the west edge. The
derivative reads the IDCODE 32'h2A5B_1001 in release 1.7, with version 2
and its own part number, 16'hA5B1 (32'h1A5B_1001, version 1, in release
1.6). Its chains lie in horizontal strips and end at the west edge, so
their order differs from every phone part's. The test program must load
the chain file of the derivative's hand-off (``scan/tss_chains.txt``) and
the patterns made for it, and pick them by that IDCODE.
