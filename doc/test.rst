========================================
Asabra-TSS scan chains and memory BIST
========================================

Asabra-TSS is tested in two ways. Sixteen scan chains hold all registers
of the core clock domain ``clk`` but the two flops of the reset
synchronizer. They are shifted at 100 MHz and captured at 800 MHz, both on
the ``clk`` pin. A March C- engine tests the ten SRAM macros at 800 MHz. It
is started and read through an IEEE 1149.1 TAP, which runs on its own clock
``tck`` and is kept out of the chains. The pins are specified in the
Asabra-TSS interface, section Test ports, and the design behind them in the
Asabra-TSS specification, section Test.

Figures that depend on the layout (chain contents, cell, pin and macro
positions) are read from run10, the layout of the SRAM clock lead fix on
the frozen 162.00 x 202.50 um outline, recorded in the run records SRAM
clock lead at the earliest register and Closure on the frozen outline, with
the review fixes. Tables that hold such figures name run10. Coordinates are
in um from the block's south-west corner and give a cell's origin.


Test modes
==========

.. list-table:: Pin settings by mode
   :header-rows: 1
   :widths: 11 11 9 20 24 25

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``trst_n``
     - ``rst_n``
     - Clocks
   * - ``func``
     - 0
     - 0
     - high, or low while the TAP is unused
     - functional reset
     - ``clk`` at 800 MHz, ``tck`` at up to 50 MHz or stopped
   * - ``shift``
     - 1
     - 1
     - low
     - either level, the shift does not depend on it
     - ``clk`` at 100 MHz, ``tck`` stopped or running
   * - ``capture``
     - 1
     - 0
     - low
     - high, or a value of the pattern held from before the launch edge to
       after the capture edge
     - two ``clk`` pulses 1.25 ns apart, ``tck`` stopped or running
   * - ``bist``
     - 0
     - 0
     - high, released while ``tms`` is high
     - high, released at least 260 ``clk`` cycles before the start
     - ``clk`` at 800 MHz, ``tck`` at up to 50 MHz

Each mode has a constraints file (``constraints/tss_func.sdc``,
``tss_shift.sdc``, ``tss_capture.sdc`` and ``tss_bist.sdc``), and sign-off
times all four at SS, TT and FF.

``test_mode`` is static within a mode. In ``shift`` and ``capture`` it
bypasses the reset synchronizer, so ``rst_n`` drives the synchronous resets
of the ``clk`` registers and the valid and ready outputs directly. A
pattern can therefore use ``rst_n`` like any other input. Change
``test_mode`` only while ``rst_n`` is low, because the reset select that it
drives can glitch while it switches.

``trst_n`` is an asynchronous reset of the TAP controller and of every
``tck`` register, ``tdo``'s included. It acts at once, with ``tck`` stopped
or running, so the TAP sits in Test-Logic-Reset with ``tdo`` at 0 for as
long as ``trst_n`` is low and needs no ``tck`` pulses. Release it while
``tms`` is high, so that the first ``tck`` edges keep the TAP in
Test-Logic-Reset. Holding the TAP in
reset through ``shift`` and ``capture`` keeps the BIST start level at 0, so
no BIST run can begin during scan.

``rst_n`` is released through the synchronizer in ``bist``. The spill bitmap
is then cleared, which keeps the block busy until ``cmd_ready`` rises about
260 ``clk`` edges after the release, and a BIST start before that is
refused.


Scan chains
===========

The chains were stitched by placement after global placement. The scan
flops are cut by x into 16 strips of 597 or 598 flops, one strip to a chain,
so the chains lie side by side from west to east. Inside a strip the flops
are grouped by clock branch. After the clock tree the flops between two
lockup latches are ordered again by clock leaf, so that neighbours in a
chain mostly share a leaf. Each chain starts in the north of its strip and
runs south. It ends on the flop that placement put last in its strip, which
is not always near its ``scan_out`` pin. In run10, 14 chains end within 34 um
of the south edge, and chains 9 and 10, whose strips lie over the prefetch
macros, end at y 92.3 just north of them. Chains 5, 10 and 15 have 598 flops
and the others 597, 9,555 in all.

A clock branch is the ungated ``clk`` tree or the output of one of the 14
clock gates. Wherever a chain passes from one branch to the next, a lockup
latch (``DLLx1``) sits between the two flops. It is clocked by the branch
that launches the data and is open while that clock is low, so the next
branch takes the old value whatever the skew between the two. A latch is
named ``scan_lockup_C_N``, for chain C ahead of its flop N, counting from 0
at ``scan_in``. In shift all clock gates are open, because their test enable
is ``scan_en``. In capture the gates follow their functional enables, which
include the reset, so ``rst_n`` low opens them too.

.. list-table:: Clock branches (run10)
   :header-rows: 1
   :widths: 8 40 24 10 18

   * - Branch
     - Clock gate
     - Registers
     - Flops
     - Chains
   * - R
     - none, the ``clk`` tree
     - all others
     - 4,739
     - 0 to 15
   * - H
     - ``u_hazard_table.u_entry_gate.u_icg``
     - hazard table entries
     - 1,488
     - 0 to 6
   * - SB
     - ``u_spill_packer.u_beat_gate.u_icg``
     - spill beat register
     - 256
     - 1 to 4
   * - S0, S1, S2
     - ``u_spill_packer.g_buffer[i].u_buffer_gate.u_icg``
     - spill packer read buffers
     - 256 each
     - 9 to 11, 13, 14
   * - FP
     - ``u_fill_packer.u_port_gate.u_icg``
     - ``tb_fill`` port register
     - 256
     - 0, 1
   * - FS
     - ``u_fill_packer.u_skid_gate.u_icg``
     - ``tb_fill`` skid buffer
     - 256
     - 0 to 2
   * - F0, F1, F2
     - ``u_fill_packer.g_buffer[i].u_buffer_gate.u_icg``
     - fill packer read buffers
     - 256 each
     - 1 to 12
   * - WO
     - ``u_axi_master.u_w_out_gate.u_icg``
     - W output register
     - 256
     - 14, 15
   * - WS
     - ``u_axi_master.u_w_skid_gate.u_icg``
     - W skid buffer
     - 256
     - 14, 15
   * - RO
     - ``u_axi_master.u_r_out_gate.u_icg``
     - R output register
     - 256
     - 13, 14
   * - RS
     - ``u_axi_master.u_r_skid_gate.u_icg``
     - R skid buffer
     - 256
     - 13 to 15

The table below gives each chain's pins and the branches it passes, in
shift order from ``scan_in``. A chain has one lockup latch fewer than it has
branches, 76 in all. The pins are on M7 at the south edge.

.. list-table:: Chains (run10)
   :header-rows: 1
   :widths: 8 12 12 12 9 35 12

   * - Chain
     - ``scan_in`` x
     - ``scan_out`` x
     - Strip x
     - Flops
     - Branches in shift order
     - Lockup latches
   * - 0
     - 32.98
     - 32.02
     - 2 to 9
     - 597
     - FS, FP, H, R
     - 3
   * - 1
     - 37.01
     - 35.98
     - 9 to 15
     - 597
     - SB, F1, F2, F0, FS, FP, R, H
     - 7
   * - 2
     - 40.98
     - 40.02
     - 15 to 21
     - 597
     - SB, F2, F0, F1, R, FS, H
     - 6
   * - 3
     - 45.01
     - 43.98
     - 21 to 28
     - 597
     - SB, F1, F2, F0, R, H
     - 5
   * - 4
     - 48.46
     - 47.50
     - 28 to 37
     - 597
     - SB, F0, F2, F1, H, R
     - 5
   * - 5
     - 52.82
     - 51.79
     - 37 to 47
     - 598
     - F0, F2, F1, H, R
     - 4
   * - 6
     - 75.66
     - 74.64
     - 47 to 57
     - 597
     - F0, F1, F2, H, R
     - 4
   * - 7
     - 79.82
     - 78.86
     - 57 to 66
     - 597
     - F0, F1, F2, R
     - 3
   * - 8
     - 87.25
     - 86.22
     - 66 to 73
     - 597
     - F1, F2, F0, R
     - 3
   * - 9
     - 90.51
     - 89.49
     - 73 to 79
     - 597
     - S1, S2, S0, R, F0, F1, F2
     - 6
   * - 10
     - 95.31
     - 94.29
     - 79 to 85
     - 598
     - S2, S0, S1, R, F1, F2, F0
     - 6
   * - 11
     - 99.86
     - 98.90
     - 85 to 89
     - 597
     - S2, S1, S0, F2, F1, F0, R
     - 6
   * - 12
     - 116.50
     - 115.54
     - 89 to 117
     - 597
     - F2, F1, F0, R
     - 3
   * - 13
     - 120.59
     - 119.63
     - 117 to 136
     - 597
     - S2, S0, S1, RO, RS, R
     - 5
   * - 14
     - 141.52
     - 140.50
     - 136 to 149
     - 597
     - WO, WS, S2, S1, S0, RO, RS, R
     - 7
   * - 15
     - 159.18
     - 158.16
     - 149 to 158
     - 598
     - WO, WS, RS, R
     - 3

The first flop of a chain takes ``scan_in`` through the pin's buffer (a
delay cell on chain 6) and a few repair buffers. Chains 3, 5, 6, 7, 12, 13
and 15 each also pass through one pair of inverters, which leaves their
inversion as the table gives it. Hold repair after the clock tree left 67 cells on the
chains for shift hold, 24 delay cells (``HB2xp67``) and 43 buffers
(``BUFx2``). Nine of them sit at the head of 8 chains and 58 between flops
in 14. The last flop drives ``scan_out`` through the gate described
below. The names are those of the routed netlist, where synthesis has added
a suffix to each register.

.. list-table:: First and last flops (run10)
   :header-rows: 1
   :widths: 8 36 10 36 10

   * - Chain
     - First flop, after ``scan_in``
     - At x, y
     - Last flop, before ``scan_out``
     - At x, y
   * - 0
     - ``u_fill_packer.skid_data_q[195]$_DFF_P_``
     - 6.6, 124.2
     - ``u_hazard_table.group_best_q[230]$_SDFF_PP0_``
     - 8.4, 33.2
   * - 1
     - ``u_spill_packer.beat_data_q[126]$_DFF_P_``
     - 13.5, 196.0
     - ``u_hazard_table.distance_q[372]$_SDFFE_PP0P_``
     - 11.9, 24.8
   * - 2
     - ``u_spill_packer.beat_data_q[220]$_DFF_P_``
     - 19.4, 195.5
     - ``u_hazard_table.younger_q[255]$_SDFFE_PP0P_``
     - 19.8, 24.8
   * - 3
     - ``u_spill_packer.beat_data_q[191]$_DFF_P_``
     - 23.7, 196.3
     - ``u_hazard_table.younger_q[241]$_SDFFE_PP0P_``
     - 22.0, 24.3
   * - 4
     - ``u_spill_packer.beat_data_q[216]$_DFF_P_``
     - 28.3, 195.8
     - ``u_spill_packer.tb_req_tile[1]$_SDFFE_PP0P_``
     - 35.5, 22.4
   * - 5
     - ``u_fill_packer.g_buffer[0].data_q[52]$_DFF_P_``
     - 40.8, 93.7
     - ``u_scheduler.spill_tile_q[7]$_SDFF_PP0_``
     - 45.8, 19.4
   * - 6
     - ``u_fill_packer.g_buffer[0].data_q[53]$_DFF_P_``
     - 47.0, 93.7
     - ``u_scheduler.spill_job_size[1]$_SDFFE_PP0P_``
     - 56.6, 2.4
   * - 7
     - ``u_fill_packer.g_buffer[0].data_q[106]$_DFF_P_``
     - 59.9, 93.4
     - ``u_cmd_decoder.main_q[16]$_SDFFE_PP0P_``
     - 65.6, 2.2
   * - 8
     - ``u_fill_packer.g_buffer[1].data_q[108]$_DFF_P_``
     - 67.0, 92.9
     - ``u_addr_gen.pair_sum_q[13]$_SDFF_PP0_``
     - 72.3, 2.2
   * - 9
     - ``u_spill_packer.g_buffer[1].data_q[194]$_DFF_P_``
     - 78.7, 165.0
     - ``u_fill_packer.g_buffer[2].data_q[95]$_DFF_P_``
     - 77.5, 92.3
   * - 10
     - ``u_spill_packer.g_buffer[2].data_q[236]$_DFF_P_``
     - 84.5, 173.9
     - ``u_fill_packer.g_buffer[0].data_q[164]$_DFF_P_``
     - 80.2, 92.3
   * - 11
     - ``u_spill_packer.g_buffer[2].data_q[232]$_DFF_P_``
     - 85.8, 174.2
     - ``u_cmd_decoder.pix_base[30]$_SDFFE_PP0P_``
     - 88.1, 2.7
   * - 12
     - ``u_fill_packer.g_buffer[2].data_q[167]$_DFF_P_``
     - 89.0, 93.4
     - ``u_addr_gen.spill_operands_q[47]$_SDFF_PP0_``
     - 115.5, 2.4
   * - 13
     - ``u_spill_packer.g_buffer[2].data_q[184]$_DFF_P_``
     - 126.4, 163.9
     - ``u_addr_gen.fill_operands_q[62]$_SDFF_PP0_``
     - 117.6, 2.7
   * - 14
     - ``u_axi_master.w_out_data_q[236]$_DFF_P_``
     - 144.1, 160.4
     - ``u_scheduler.spill_job_addr[11]$_SDFFE_PP0P_``
     - 140.5, 2.2
   * - 15
     - ``u_axi_master.w_out_data_q[201]$_DFF_P_``
     - 154.7, 160.7
     - ``u_axi_master.aw_out_addr_q[14]$_SDFFE_PP0P_``
     - 158.1, 2.4

The scan flops (``SDFHx1`` and ``SDFHx2``) have only an inverted output, so
a chain of an odd number of flops inverts. The chains of 597 flops invert,
and the bit taken at ``scan_in`` leaves ``scan_out`` inverted 597 shift
cycles later. Chains 5, 10 and 15, of 598 flops, do not invert, and their
bit leaves ``scan_out`` unchanged 598 shift cycles later. The chain file of
the hand-off lists the flops of each chain in shift order, lockup latches
included.

Each chain's last flop drives an AND2 (``AND2x2``, ``scan_out_gate_C`` for
chain C) whose other input is the buffered ``scan_en``, and a port buffer
drives the ``scan_out`` pin from the gate. ``scan_out`` is therefore 0
whenever ``scan_en`` is 0, in all modes, and its timing in ``func`` does
not depend on the chain. It also means that ``scan_out`` follows ``scan_en``
without a clock edge. The path from ``scan_en`` to ``scan_out`` is timed in
``shift``.

A chain load takes 598 shift cycles, 5.98 us at 100 MHz, and the unload of
one pattern overlaps the load of the next. The project's scan shift
simulation (``make scan_shift``) traces the chains from the routed netlist
and shifts a flush, a marker, random bits and a 0011 pattern through all 16
at 100 MHz, with ``rst_n`` held high and then low. On run10 every chain
measured the length and inversion that the trace gave, with no wrong bit in
3,023 checked cycles per chain of 597 flops and 3,022 per chain of 598, and
``scan_out`` read 0 with ``scan_en`` low.

Spare flops
-----------

Revision B adds a spare scan flop (``spare_N_flop``) to each of its 80 spare
clusters. Each is an ordinary leaf of the ``clk`` tree and stands on a
placement-ordered chain like any other scan flop, with its D tied low, so in
revision B it shifts like the others and captures 0.

Revision B1 (release 1.5) puts some of them to use as the bits of AXI_CACHE,
configuration register 4, by metal alone. They keep their places on the
tree and on the chains, so the chain order and the chain file are revision
B's. These flops now capture the register's next state instead of 0, and
their QN drives the new logic as well as the next chain link. Patterns made
for revision B therefore expect the wrong values there, and revision B1 has
its own pattern set, picked by its IDCODE (32'h2A5B_0001). The used-spares
list of the edit step names them, with the register bit that each holds.

.. list-table:: Spare flops that carry function in revision B1
   :header-rows: 1
   :widths: 30 40 30

   * - Flop
     - Holds
     - Place (um)
   * - ``spare_75_flop``
     - AXI_CACHE bit 0 (reset 1)
     - (158.2, 59.9)
   * - ``spare_69_flop``
     - AXI_CACHE bit 1 (reset 1)
     - (140.0, 67.5)
   * - ``spare_24_flop``
     - AXI_CACHE bit 2 (reset 0)
     - (145.7, 18.4)
   * - ``spare_49_flop``
     - AXI_CACHE bit 3 (reset 0)
     - (144.9, 6.5)

Every other spare flop still captures 0.

Derivative W
------------

Derivative W (releases 1.6 and 1.7) is a layout of its own, and its chains
are stitched afresh in another order. The scan flops are cut by y into 16
horizontal strips of equal flop count, chain 0 the northmost and chain 15
the southmost. Inside a strip the clock branches are taken from east to
west and the flops of a branch likewise, with the branch that holds the
strip's westmost flop last, so each chain starts at the east end of its
strip and ends on that flop near the west edge. After the clock tree the
stretches between lockup latches are ordered again by clock leaf, also from
east to west.

The scan pins are on M6 on the west edge. Scan stitching moves each chain's
``scan_out`` level with its last flop and puts ``scan_in`` 1 um above it.
Where another west pin is in the way, the pair steps up or down in 2 um
steps to the nearest free place. No pair is placed within 31 um of the north
edge, which keeps the pins of the northern chains below the TAP pins. Each
chain's AND2 at ``scan_out`` is placed at the core's west edge, level with
its pin. The rest is as described above: a lockup latch between branches,
the inversion by each flop, ``scan_out`` gated by ``scan_en``, the 40%
budgets and the shift and capture waveforms. AXI_CACHE is ordinary logic in
the derivative, synthesized from ECO 2's patched RTL, so every spare flop
captures 0, as in revision B.

The chain file of the derivative's hand-off (``scan/tss_chains.txt``) is
written from its routed layout and lists each chain's flops in shift order,
lockup latches included. A tester must load this file and the pattern set
made for it, picked by the IDCODE (32'h1A5B_1001 in release 1.6). The chain
files and patterns of releases 1.1 to 1.5 do not fit the derivative. The
scan shift simulation (``make scan_shift``) traces and shifts the
derivative's chains from its routed netlist as part of ``make w_checks``.

Release 1.7
-----------

Release 1.7 lays out both parts anew. The chains of revision C, the phone
part, are stitched by revision B's rules in vertical strips, and those of
derivative W in its horizontal strips. Their chain orders are new, so the chain files and patterns of
releases 1.5 and 1.6 fit neither. Each part's chain file
(``scan/tss_chains.txt``) comes from its own hand-off views, and a tester
picks it and its patterns by the IDCODE, 32'h3A5B_0001 for revision C and
32'h2A5B_1001 for the derivative. In revision C, as in the derivative,
AXI_CACHE is ordinary logic, so every spare flop captures 0.


Shift and capture
=================

The scan pins have 40% of the ``clk`` period outside the block, counted
from the mean clock arrival at the block's registers (the Asabra-TSS
integration notes, section Port budgets, explain the reference). In shift
that is 4 ns each way. ``scan_in`` and ``scan_en`` may change up to 4 ns
after a rising edge of ``clk`` and must then hold until the next rising
edge. ``scan_out`` is valid 6 ns after a rising edge and holds until the
next one, so a tester samples it just before that edge. The shift
constraints also time the capture paths at the 10 ns period, which covers a
slow capture.

::

    shift, 100 MHz (X may change, = stable)

    time (ns)   0         5         10        15        20
                |         |         |         |         |
    clk         /---------\_________/---------\_________/----
    scan_en     ---------------------------------------------
    scan_in     XXXXXXXX============XXXXXXXX============XXXXX
    scan_out    XXXXXXXXXXXX========XXXXXXXXXXXX========XXXXX

Capture is launch-on-capture. After the last shift edge ``scan_en`` falls,
and it must settle for at least one shift period (10 ns) before the launch
edge, because it reaches all scan flops and clock gates through a buffer
tree that is timed at the shift period. Two ``clk`` pulses 1.25 ns apart
then launch and capture. ``scan_en`` rises again at least 10 ns before the
first shift edge of the unload. The SoC's clock controller must deliver
both the 100 MHz shift clock and the two at-speed pulses on the one ``clk``
pin.

::

    capture, launch-on-capture at 800 MHz

               last shift                launch      capture                  first shift
               |                             |         |                           |
    clk      __/----\________________________/--\______/--\________________________/----\__
    scan_en  ------------\_______________________________________/-------------------------
                         |<--- >= 10 ns ---->|
                                             |< 1.25 ->|
                                                                 |<-- >= 10 ns --->|

The SRAM macros are neither in the chains nor bypassed in test. A pattern
generator with no model of them must take their outputs as unknown, so the
registers that take macro read data (the users' read registers and each
wrapper's ``bist_fail`` flop) capture X and must be masked. The macros are
covered by BIST.


Outside the chains
==================

.. list-table:: Logic outside the chains (run10)
   :header-rows: 1
   :widths: 22 18 32 28

   * - Part
     - Cells
     - Why
     - Tested by
   * - TAP, ``u_tap``
     - 63 flops, all ``DFFASRHQNx1``. 62 take the rising edge of ``tck``,
       and ``tdo``'s takes the falling edge through an ``INVx1`` (in run10
       a ``DFFLQNx1`` without reset).
     - Its clock is asynchronous to ``clk``, and its registers take
       ``trst_n`` as an asynchronous reset, which the kit's scan flops do
       not have.
     - The TAP scans of the BIST sequence below.
   * - reset synchronizer, ``u_reset_sync``
     - 2 flops with asynchronous clear
     - They are the only asynchronous reset of the ``clk`` domain, and
       ``test_mode`` bypasses them.
     - A functional reset.
   * - clock gates
     - 14 ICGs
     - The gate's latch is not a scan cell.
     - The enables are captured through the chains, and all gates are
       open in shift.
   * - SRAM macros
     - 10
     - Memory arrays with no scan access.
     - BIST.

Keeping the ``tck`` domain out spares a second scan clock and the lockup
latches between two asynchronous clocks. During scan the TAP is held in
reset, so the start level that it sends into ``clk`` is a constant 0, the
``tck`` registers, the status synchronizers included, hold their reset
values, and ``tdo`` is 0. The ``clk`` ends of both crossings, the start
synchronizer and the BIST status registers, are ordinary scan flops.


TAP
===

The TAP follows IEEE 1149.1 in its state machine, instruction register,
BYPASS and IDCODE. The block has no chip pins and so no boundary-scan
register, and EXTEST and SAMPLE/PRELOAD select the bypass register. The
instruction register is 4 bits long and captures 4'b0001.
Test-Logic-Reset, reached by ``trst_n`` or by five ``tck`` cycles with
``tms`` high, selects IDCODE and clears the start bit. A new instruction
takes effect at the rising edge of ``tck`` that leaves Update-IR, and a
write to the start bit at the rising edge that leaves Update-DR, half a
``tck`` period after the standard's falling edge. Instructions and data
registers shift least significant bit first.

``tms`` and ``tdi`` are sampled at the rising edge of ``tck``. ``tdo``
changes at the falling edge, and it is driven 0, not released, outside
Shift-IR and Shift-DR. Its flop is cleared by ``trst_n``, so ``tdo`` is 0
from the assertion of ``trst_n``, with ``tck`` stopped or running. The kit
has no falling-edge flop with an asynchronous reset, so the flop is a
``DFFASRHQNx1`` like the other ``tck`` registers, clocked through an
inverter on ``tck``. Its clear drives the inverted output to 1, and the
inverter that follows gives ``tdo`` 0. In release 1.1 the flop had no reset,
and ``tdo`` kept its last value, unknown after power-up, from the assertion
of ``trst_n`` until the first falling edge of ``tck``. ECO 1 (release 1.2)
added the clear. A tester compares ``tdo`` only in Shift-IR and Shift-DR.

The TAP pins have 8 ns (40% of the ``tck`` period) outside the block in
each direction. In run10 at SS, ``tdo`` settles 0.3 ns after the falling
edge and ``tms`` may arrive up to 19.6 ns after the rising edge, so a tester
that changes ``tms`` and ``tdi`` at the falling edge and samples ``tdo`` at
the rising edge, as the testbench does, has nearly half a period of margin.
The clock inverter of ECO 1 adds 13 ps to ``tdo``'s delay at SS (323 ps
after the falling edge against 310 ps, in the ECO's timing before fill),
which is small against that margin.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 10 22 22 46

   * - Code
     - Instruction
     - Data register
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
     - IDCODE
     - Selected in Test-Logic-Reset.
   * - 4'h8
     - MBIST_CTRL
     - start
     - Starts a BIST run.
   * - 4'h9
     - MBIST_STATUS
     - status
     - Reads the BIST status and result.
   * - 4'hF
     - BYPASS
     - BYPASS
     -
   * - others
     - BYPASS
     - BYPASS
     -

.. list-table:: Data registers
   :header-rows: 1
   :widths: 18 10 36 36

   * - Register
     - Bits
     - Capture-DR loads
     - Update-DR
   * - BYPASS
     - 1
     - 0
     - does nothing
   * - IDCODE
     - 32
     - the IDCODE of the release (below)
     - does nothing
   * - start
     - 1
     - the current start bit
     - writes the start bit
   * - status
     - 13
     - running, done, aborted and the ten pass bits
     - does nothing

.. list-table:: IDCODE
   :header-rows: 1
   :widths: 14 30 20 36

   * - Bits
     - Field
     - Value
     - Note
   * - 31:28
     - version
     - 4'h0, 4'h1 in revision B, 4'h2 in revision B1, 4'h3 in revision C,
       4'h1 and then 4'h2 in derivative W
     - From revision B on, read from the four revision cells at the TAP.
       Each metal revision of base B raises it by one. Revision C has new
       base layers and goes on from revision B1 at 3. Derivative W has
       base layers of its own, starts at 1 and reads 2 in its second
       layout.
   * - 27:12
     - part number
     - 16'hA5B0, 16'hA5B1 in derivative W
     - Derivative W sets it from ``TSS_PART_NUMBER``.
   * - 11:1
     - manufacturer identity
     - 11'h000
     - Not assigned. The value is fixed in the hardened netlist.
   * - 0
     - always 1
     - 1
     -

A tester picks its chain file and pattern set by IDCODE. Releases 1.1 to
1.3 read one IDCODE although their chains differ, and release 1.5 keeps
revision B's chain order but needs patterns of its own (see Spare flops).

.. list-table:: IDCODE by release
   :header-rows: 1
   :widths: 30 25 45

   * - Release
     - IDCODE
     - Version field
   * - 1.1, 1.2 and 1.3
     - 32'h0A5B_0001
     - 0, a constant of the TAP
   * - 1.4 (revision B)
     - 32'h1A5B_0001
     - 1, from the revision cells
   * - 1.5 (revision B1)
     - 32'h2A5B_0001
     - 2, from the revision cells, set by metal alone
   * - 1.6 (derivative W)
     - 32'h1A5B_1001
     - 1, from the revision cells of its own base layers
   * - 1.7 (revision C)
     - 32'h3A5B_0001
     - 3, from the revision cells of its own base layers
   * - 1.7 (derivative W)
     - 32'h2A5B_1001
     - 2, from the revision cells of its own base layers

.. list-table:: Status register
   :header-rows: 1
   :widths: 12 14 74

   * - Bit
     - Name
     - Meaning
   * - 0
     - running
     - A run is in progress.
   * - 1
     - done
     - The last accepted run finished. Cleared by the next accepted start
       and by ``rst_n``.
   * - 2
     - aborted
     - Since the last accepted start, a start was refused or ``rst_n`` was
       asserted. It is 1 after ``rst_n``.
   * - 3 to 12
     - pass[9:0]
     - 1 where the macro passed. Valid only while done is 1 and aborted
       is 0.


BIST
====

A run starts when the start bit goes from 0 to 1. The level is
synchronized into ``clk``, and the engine starts on its rising edge. The
edge detector resets to "seen high", so ``rst_n`` alone never starts a run.
The engine accepts the start only while the block is idle:

* no tile is tracked and no spill or fill job is queued or in flight,
* no AXI transaction is outstanding,
* the bitmap clear after reset or after the last run has finished,
* no request is on offer or queued on ``tb_req``,
* no command is held in the command decoder or its input buffer,
* no answer on ``cmd_rsp`` is pending.

The decision is taken three ``clk`` cycles after the synchronized edge. In
those cycles the block holds ``cmd_ready`` low, so no command enters while
the idle levels settle, and a refused start holds it low for four cycles in
all. A start that finds the block busy is refused. It sets aborted and
leaves the functional state untouched. During a run ``cmd_ready``, the ``tb_`` readies
and the valids that the block drives are held low, so no transfer
completes on any port.

The engine runs March C- on all ten macros at once, one operation per
cycle over 256 words, with the six elements listed in the Asabra-TSS
specification, section BIST. The 64-word staging macros drop the
operations for words 64 and up and so finish with the others. The data
background is all zeros or all ones across the word. Each wrapper compares
a read two cycles after it was issued and reports a fail, which clears its
macro's pass bit. The pass bits are set at an accepted start and a bit is
cleared only by a fail, so ``rst_n`` leaves them alone. At the end the
engine sets done. The ``tck`` side loads the pass bits into its result
register when it sees the synchronized done rise, and the status reports
done from that same register, so a status that shows done always carries
that run's pass bits. The status names the failing macro only. The word and
bit of a fail are not recorded.

Sequence
--------

The sequence below starts and reads a run from any TAP state. Each step
gives ``tms`` and ``tdi`` for each ``tck`` cycle in order, to be applied
before the rising edge. Instruction codes go in least significant bit
first, so MBIST_CTRL (4'h8) is 0, 0, 0, 1 and MBIST_STATUS (4'h9) is
1, 0, 0, 1.

.. list-table:: BIST from Test-Logic-Reset to the result
   :header-rows: 1
   :widths: 22 30 20 16 12

   * - Step
     - States
     - ``tms``
     - ``tdi``
     - ``tck``
   * - 1. Reset the TAP
     - any to Test-Logic-Reset
     - ``trst_n`` low, released with ``tms`` at 1 (or ``tms`` 1 five
       times)
     - x
     - 0 (or 5)
   * - 2. Leave reset
     - Run-Test/Idle
     - 0
     - x
     - 1
   * - 3. Load MBIST_CTRL
     - Select-DR, Select-IR, Capture-IR, Shift-IR (4 bits), Exit1-IR,
       Update-IR, Run-Test/Idle
     - 1, 1, 0, 0, then 0, 0, 0, 1, then 1, 0
     - x, x, x, x, then 0, 0, 0, 1, then x, x
     - 10
   * - 4. Write start 1
     - Select-DR, Capture-DR, Shift-DR (1 bit), Exit1-DR, Update-DR,
       Run-Test/Idle
     - 1, 0, 0, then 1, then 1, 0
     - x, x, x, then 1, then x, x
     - 6
   * - 5. Load MBIST_STATUS
     - as step 3
     - as step 3
     - x, x, x, x, then 1, 0, 0, 1, then x, x
     - 10
   * - 6. Wait
     - Run-Test/Idle
     - 0
     - x
     - 154 or more
   * - 7. Read the status
     - Select-DR, Capture-DR, Shift-DR (13 bits), Exit1-DR, Update-DR,
       Run-Test/Idle
     - 1, 0, 0, then twelve 0s and a 1, then 1, 0
     - 0
     - 18

In step 3 ``tdo`` shifts out the captured 4'b0001 (1, 0, 0, 0 in order),
which a tester can check. In step 7 ``tdo`` gives the 13 status bits, bit 0
first, one at each of the 13 rising edges in Shift-DR, to be compared with
the status values under Result. If the start bit may
already be 1, write it to 0 before step 4 with a second step 4 that shifts
in 0, because only a rising start begins a run. From Test-Logic-Reset the
program takes 27 ``tck`` cycles to the wait, and with one read about 200
``tck`` cycles, 4 us at 50 MHz.

Run time
--------

March C- takes 10 operations per word, so 256 words take 2,560 ``clk``
cycles. The start crossing and the last compare add about 10, and done is
set about 2,570 ``clk`` cycles after the start bit rises. It reaches the
status three ``tck`` cycles later. A program can therefore wait 2,600
``clk`` cycles and 4 ``tck`` cycles after the Update-DR of step 4 before the
Capture-DR of its read. At 800 MHz and 50 MHz that is 167 ``tck`` cycles, of
which the instruction load of step 5 and the first three cycles of step 7
take 13, hence the 154 of step 6. If the read shows running, or 0 in bits 2
to 0, it is repeated. With a slower ``clk`` the wait grows in proportion.

The testbench's bist run measures the run as the ``clk`` cycles from the
start write to the Capture-DR of the first status read that shows done,
with reads back to back. This is an upper bound, because
the reads are 18 ``tck`` cycles apart. In the sign-off run of run10 it
printed::

    FIGURE bist_cycles 2806

against a limit of 19,999. After done the block clears the spill bitmap,
with ``cmd_ready`` low for 256 more cycles, so it is back in service about
2,830 ``clk`` cycles after the start.

Result
------

.. list-table:: Pass bits (run10 placement)
   :header-rows: 1
   :widths: 10 34 18 24 14

   * - Bit
     - Macro instance
     - Macro
     - Place, x and y
     - Orientation
   * - pass[0]
     - ``u_spill_packer.u_stage0.u_macro``
     - ``fakeram7_64x256``
     - 37.75 to 71.00, 146.98 to 193.78
     - FN
   * - pass[1]
     - ``u_spill_packer.u_stage1.u_macro``
     - ``fakeram7_64x256``
     - 91.00 to 124.25, 146.98 to 193.78
     - N
   * - pass[2]
     - ``u_fill_packer.u_stage0.u_macro``
     - ``fakeram7_64x256``
     - 37.75 to 71.00, 96.19 to 142.99
     - FN
   * - pass[3]
     - ``u_fill_packer.u_stage1.u_macro``
     - ``fakeram7_64x256``
     - 91.00 to 124.25, 96.19 to 142.99
     - N
   * - pass[4]
     - ``u_residency.u_bitmap0.u_macro``
     - ``fakeram_256x64``
     - 92.40 to 109.12, 2.16 to 44.16
     - FN
   * - pass[5]
     - ``u_residency.u_bitmap1.u_macro``
     - ``fakeram_256x64``
     - 121.12 to 137.84, 2.16 to 44.16
     - N
   * - pass[6]
     - ``u_residency.u_bitmap2.u_macro``
     - ``fakeram_256x64``
     - 92.40 to 109.12, 48.19 to 90.19
     - FN
   * - pass[7]
     - ``u_residency.u_bitmap3.u_macro``
     - ``fakeram_256x64``
     - 121.12 to 137.84, 48.19 to 90.19
     - N
   * - pass[8]
     - ``u_prefetch_queue.u_queue0.u_macro``
     - ``fakeram7_256x32``
     - 76.04 to 84.40, 2.16 to 44.16
     - N
   * - pass[9]
     - ``u_prefetch_queue.u_queue1.u_macro``
     - ``fakeram7_256x32``
     - 76.04 to 84.40, 48.19 to 90.19
     - N

The staging macros form a 2 x 2 array in the upper middle, spill pair above
fill pair, and the bitmap macros a 2 x 2 group in the south-east, with the
two prefetch macros stacked west of it. The west column of each group is
mirrored (FN), so that the pin edges face a channel between the columns.
The bitmap macro of pass[4 + k] holds the tiles whose bits [12:11] are k.

.. list-table:: Status values
   :header-rows: 1
   :widths: 16 14 70

   * - Status
     - Bits 2 to 0
     - Meaning
   * - 13'h1FFA
     - 010
     - Done, all ten macros passed.
   * - pass bits with a 0
     - 010
     - Done, the macros whose bits are 0 failed.
   * - 13'h0001
     - 001
     - Running. The pass bits read 0, since the start write cleared them.
   * - 13'h0000
     - 000
     - Between running and done, for one ``tck`` cycle. Read again.
   * - any
     - 100
     - Aborted. A start was refused or ``rst_n`` was asserted, and the
       pass bits mean nothing. This is the status after power-up.

The bench's bist run places a stuck bit in one macro of each type and
checks that only that macro's pass bit reads 0, with done set. The
first case sticks bit 255 of word 5 of ``u_spill_packer.u_stage1`` at 0.
Element 1 writes 1 to the word and element 2 reads it back as 0, so
pass[1] is cleared. The status read after the run shifts out, bit 0 first::

    tdo   0 1 0 1 0 1 1 1 1 1 1 1 1
    bit   0 1 2 3 4 5 6 7 8 9 10 11 12

that is running 0, done 1, aborted 0, pass[0] 1, pass[1] 0 and the other
pass bits 1, or 13'h1FEA. The bench checks the other cases the same way.

.. list-table:: Stuck bits of the bist run (passed in run10)
   :header-rows: 1
   :widths: 34 10 10 12 14 20

   * - Macro
     - Word
     - Bit
     - Stuck at
     - Pass bit
     - Status
   * - ``u_spill_packer.u_stage1``
     - 5
     - 255
     - 0
     - pass[1]
     - 13'h1FEA
   * - ``u_fill_packer.u_stage0``
     - 63
     - 0
     - 1
     - pass[2]
     - 13'h1FDA
   * - ``u_residency.u_bitmap2``
     - 200
     - 41
     - 0
     - pass[6]
     - 13'h1DFA
   * - ``u_prefetch_queue.u_queue1``
     - 255
     - 30
     - 1
     - pass[9]
     - 13'h0FFA

The bench's resets run prints its reads in full, most significant bit
first. With bit 77 of word 9 of ``u_fill_packer.u_stage1`` stuck at 1, each
read after ``trst_n`` around the end of the run gave::

    resets: trst_n at tck offset 0 of done, status 1111110111010

which is done with pass[3] alone at 0.

After a run
-----------

BIST overwrites every word of the ten macros. At the end of a run the block
empties its hazard table, prefetch queue and failed-record table, and clears
the spill bitmap again, with ``cmd_ready`` low for those 256 cycles. The
configuration registers and the credit count are kept. All tiles then
read as having no spilled records, so whatever was spilled to DRAM before
the run is lost.

On a tester this needs no action beyond waiting for ``cmd_ready``. In a
running system, BIST is taken in these steps:

1. The command source releases all tiles that it tracks, or the block is
   reset together with its partners.
2. The command source stops. Once all answers have been given and the tile
   buffer has accepted all DROPs on ``tb_req``, the block is idle.
3. The run is started and its status read as above. The status must be
   read before any ``rst_n``, because ``rst_n`` sets aborted and the pass
   bits then mean nothing.
4. Once ``cmd_ready`` is high, the tiles whose records were only in DRAM
   are rebuilt by their producers, and prefetch orders are sent again.

Resets during a run
-------------------

``rst_n`` during a run stops it. The status reads aborted (running 0,
done 0, aborted 1) within three ``tck`` cycles. The start bit is untouched,
and a start bit still at 1 does not begin a new run, so a second run needs
the start bit written to 0 and then to 1.

``trst_n`` during a run resets the TAP alone, and the run goes on. The start
bit and the ``tck`` copy of the pass bits are cleared, and Test-Logic-Reset
selects IDCODE, so MBIST_STATUS must be loaded again. When the synchronized
done is next seen high, the pass bits load again and done reads 1. This also
holds for a run that finished before ``trst_n``, whose pass bits the ``clk``
side still holds.