ECO 2: AXI_CACHE on revision B's spares
=======================================

ECO 2 makes the AXI cache attribute a configuration register, CONFIG
register 4 (AXI_CACHE), on revision B's final layout with spare cells and
metal alone. The result is revision B1, release 1.5, judged in both bins by
``tss_900_b1`` and ``tss_b1``. The specification's section ECO 2: revision B1
gives the function and the edit step. This record gives the patch, the
spares it took, the routing, the timing attempts and the sign-off runs.

The patch by function
---------------------

The comparison stage (``make revb1``, ``build/revb1/flow/0_compare.txt``)
simulated revision B's routed netlist against the resynthesized patched RTL
from 16,384 random and directed register states. Of 11,972 common points, 28
differ: the eight cache ports, bit 0 of the answer's status, the error valid
flag and the error's source, record, response and tile fields (the last only
in 1 or 2 of the patterns, where a refused register-4 write is now
accepted), and IDCODE bits 28 and 29 of the TAP's shift register. The patched
netlist also has the four AXI_CACHE registers. REC_SIZE's registers compare
equal: revision B's enable loads them only when the decoder's own refusal
term is clear, and that term still refuses register 4, so the patch leaves
it, which is what DR-49 requires.

``eco/eco2/patch.txt`` writes the change in the spare cells' functions
between named nets of revision B.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Function
     - Existing nets read
     - Spare cells
   * - legal type: bits [3:2] clear or bit 1 set
     - the value's QN nets ``_00334_`` to ``_00336_``
     - 2 NAND2
   * - register 4, bits [39:4] clear, nothing spilled
     - the register field (``_03562_``, ``_03563_``, ``_03565_``,
       ``_13597_``), the decoder's zero checks (``_13604_``, ``_13606_``,
       ``net5008``, ``_13626_``), the residency's compares of the spill
       counts with zero (``_13602_`` pixel, ``_13613_`` scratch)
     - 6 NAND2, 4 NOR2, 1 inverter
   * - answer and error: a legal register-4 write is not refused
     - the decoder's refusal term ``_13636_``; two of its loads
       (``_52354_/C1``, ``remap5053/A1``) move to the new term
     - 1 NOR2, 1 inverter
   * - load, and the value held or reset
     - CONFIG decided with the reset released (``_26431_``), the reset
       (``_10987_``)
     - 3 NAND2, 2 NOR2, 3 inverters
   * - distance: load terms, reset and value carried east
     - ``_00333_`` to ``_00336_``, ``_10987_``
     - 7 buffers
   * - AXI_CACHE, reset 4'b0011
     -
     - 4 scan flops, 2 AOI22, 2 OAI22
   * - port drive
     -
     - 4 inverters, 8 buffers (one port buffer a port)
   * - IDCODE version 2
     - the tie cells beside the revision cells (``_36226_``, ``_36227_``)
     - none: bits 28 and 29 move as in the rehearsal

That is 38 gates, 4 flops and 8 port buffers, 50 spares in all, inside the
plan's estimate of 30 to 80 gates, because the zero checks and spill
compares were already there.

Spares used
-----------

``build/revb1/flow/1_spares.txt`` gives each patch cell's spare and its
Manhattan distance from the centre of the pins it joins, and
``spares_used.txt`` is the used list that the spare check takes. The
largest distance is 29.0 um (the port buffer of ``m_axi_awcache[3]``), and
the largest single connection 140.7 um, from the buffer that carries bit 0 of
the value east (``spare_36_buf``) to its next-state gate. ::

   accept      spare_11_nor2      18.6    next_0      spare_75_aoi22      9.7
   cache_0     spare_75_flop       9.0    next_1      spare_69_aoi22     14.6
   cache_1     spare_69_flop      18.0    next_2      spare_24_oai22      1.0
   cache_2     spare_24_flop      16.5    next_3      spare_49_oai22     14.9
   cache_3     spare_49_flop      20.9    out_0       spare_75_inv_1      6.5
   far_load_a  spare_45_buf       14.4    out_1       spare_69_inv_1     14.8
   far_load_b  spare_29_buf       11.0    out_2       spare_24_inv_0      2.5
   far_rst     spare_9_buf         4.0    out_3       spare_15_inv_1     13.0
   far_v0      spare_36_buf       16.9    port arcache[0]  spare_75_buf   8.8
   far_v1      spare_41_buf       17.1    port arcache[1]  spare_69_buf  12.7
   far_v2      spare_11_buf       14.0    port arcache[2]  spare_24_buf   8.4
   far_v3      spare_32_buf       18.9    port arcache[3]  spare_49_buf  17.6
   held_0      spare_75_nor2       5.4    port awcache[0]  spare_56_buf  24.5
   held_1      spare_69_nor2      19.7    port awcache[1]  spare_31_buf  28.1
   held_2      spare_24_nand2_1    7.7    port awcache[2]  spare_37_buf  16.6
   held_3      spare_24_nand2_0    5.2    port awcache[3]  spare_15_buf  29.0
   legal       spare_32_nor2       1.5    refused     spare_36_nor2       6.7
   legal_inv   spare_21_inv_0     15.4    refused_inv spare_36_inv_1      2.6
   load_a      spare_75_inv_0      9.4    reg_4       spare_0_nor2       18.1
   load_b      spare_24_inv_1      9.4    reg_high    spare_11_nand2_1    5.7
   load_n      spare_41_nand2_1   13.8    reg_low     spare_36_nand2_1    3.9
   reg_zero    spare_25_nand2_0   26.5    type_high   spare_36_nand2_0    2.0
   rst_n       spare_15_inv_0     15.6    type_legal  spare_11_nand2_0    4.4
   scr_type    spare_32_nand2_1   25.5    zero_low    spare_41_nand2_0   18.1
   zero_mid    spare_41_nor2       8.6    zero_pix    spare_32_nand2_0   17.6

The remaining inventory (``make revb1_checks``, the spare report) is 151
inverters, 149 NAND2, 73 NOR2, 78 AOI22, 78 OAI22, 80 XOR2, 65 buffers, 76
flops and the five ``tck`` spares. The control logic's farthest distance to
the nearest unused spare of a kind grew from 12.7 to 13.9 um to 12.7 to 47.9
um. Buffers grew the most (47.9 um), then NAND2 and NOR2 (37.6 and 37.3 um)
around the decoder, where the patch took most of their clusters' gates.

Nets rerouted and layers changed
--------------------------------

The edit created 38 nets, connected 130 pins and disconnected 8, the outputs
of revision B's buffers on the cache ports, whose inputs stay on tie cells.
51 of revision B's nets changed their pins. Two of them (``_34078_`` and
``_34081_``, the revision cells' nets of version 1) were left without loads
and keep no wiring, as in the rehearsal. The routing step routed the other
87 with 42,941 nets held as they were, changed no held net's shapes, and left no
open wiring or rule violation in a fresh session. 89 nets differ from
revision B's final DEF, which is the planned number in both configurations'
goals.

``make revb1_masks`` compares revision B1's GDS with revision B's layer by
layer (a flattened XOR). 12 of 48 layers differ, M2 to M7 and V1 to V6, so
the change needs 12 new masks. M1, V0 and every base layer are equal.

Timing
------

Setup at SS and hold at FF, in the flow's timing of the edit stage at 1,111
ps (``0_start_timing.log`` and ``2_timing.log``), over three forms of the
patch, each routed with every other net held:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Form
     - Setup
     - Worst path
   * - revision B, before the edit
     - +121.5 ps
     -
   * - 1: registers on the nearest spare flops, by the decoder
     - -15.2 ps
     - ``spare_36_flop`` to ``m_axi_arcache[0]``: QN, an inverter and the
       port buffer across about 100 um, 411 ps from the clock pin where 396
       ps were left
   * - 2: registers, next-state gates and inverters by the ports, load
       and hold terms carried east by spare buffers
     - -15.4 ps
     - ``main_q[3]`` to ``spare_69_flop``: eleven gates through the type
       check, the accept term, load, hold and the next-state gate
   * - 3: the reset folded into a held-value gate by each register, the
       type check from the value's QN nets, one load term for bits 0 and 1
       and one for bits 2 and 3
     - +78.1 ps
     - ``spare_49_flop`` to ``m_axi_awcache[3]``: QN, ``spare_15_inv_1``
       and the port buffer ``spare_15_buf``, 319 ps
   * - hold, in every form
     - +15.0 ps
     - revision B's own worst hold path, unchanged

The port paths have 625 ps of the 1,111 ps cycle outside the block, so the
first form's 100 um of weak spare drive after the register did not fit. The
second form moved that distance into the register's input, where the cycle
is whole, but kept the hold term behind the load term. The third form
takes the reset from a gate of the held value, so that the load term
reaches the next-state gate through one buffer and one inverter, and it
halves each buffer's load.

Sign-off
--------

run22 is ``make signoff_900_b1 SIGNOFF_FLAGS=--record THREADS=8`` at 829bbfe
and run23 ``make signoff_b1 SIGNOFF_FLAGS=--record THREADS=8`` at 0dffcb5,
both on the layout of ``make revb1`` (final DEF md5 4f7932ca...). run22 took
42.6 minutes beside the rebuild and the CI trials, and run23 45 minutes
beside a CI trial and the own checks::

   run22  PASS  frozen       7 of 7 items passed
          PASS  equiv        6 of 6 items passed
          PASS  slack        84 of 84 items passed
          PASS  clocks       32 of 32 items passed
          PASS  electrical   25 of 25 items passed
          PASS  goals        11 of 11 items passed
          SIGNOFF PASS tss_900_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   run23  SIGNOFF PASS tss_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

run24 and run25 are the release runs of one ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of 07611ab, which
rebuilt the layout byte for byte, signed off both bins and ran the project's
own checks, which passed, in 108.1 minutes, and exited 0::

   run24  PASS  record       19 of 19 items passed, 0 s
          SIGNOFF PASS tss_900_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   run25  PASS  record       19 of 19 items passed, 0 s
          SIGNOFF PASS tss_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals read ``cells_added 0``, ``cells_removed 0``, ``cells_resized 0``,
``cells_moved 0`` and ``nets_rerouted 89 (at most 89)`` in both runs, and the
frozen check found 0 changes of placement, clock tree, base layers, ports,
pins, pin order and outline. Equivalence of the routed netlist with the
resynthesized patched RTL and the RTL comparison passed in both.

.. list-table:: Revision B (run18, run19) against revision B1 (run22, run23)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - bin
     - revision B
     - revision B1
   * - setup at SS
     - 900 MHz (1.111 ns)
     - +117.0 ps
     - +87.1 ps
   * - setup at SS
     - 800 MHz (1.25 ns)
     - +256.0 ps
     - +226.1 ps
   * - hold at FF
     - both
     - +14.3 ps
     - +14.0 ps
   * - port registers from the mean clock arrival
     - both
     - 9.0 ps
     - 9.0 ps
   * - static IR drop, VDD
     - 900 / 800 MHz
     - 1.16% / 1.04%
     - 1.16% / 1.04%
   * - power on the workload
     - 900 / 800 MHz
     - 29.6 / 26.5 mW
     - 29.6 / 26.5 mW
   * - mutants caught, all and control
     - both
     - 27 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - lines and branches covered
     - 900 / 800 MHz
     - 99.83%, 99.48% / 99.61%
     - 99.77%, 99.35% / 99.48%

The worst setup path in both bins now runs through the patch: from
``u_residency.scr_count_q[12]`` through the scratch compare (``_13613_``),
the spares of the type check, legality and accept terms and the new refusal
term (``spare_32_nand2_1``, ``spare_32_nor2``, ``spare_21_inv_0``,
``spare_11_nor2``, ``spare_36_nor2``), then the decoder's moved pin
(``remap5053``) to ``u_cmd_decoder.cmd_err_record[1]``, arriving at 1,325 ps
for +87.1 ps at 1.111 ns. The port paths from the AXI_CACHE flops are
above it, and the worst hold path (+14.0 ps, ``u_residency.queue_q[41]`` to
``pix_count_q[10]``) touches no spare. The survivors of sign-off's mutants
are 14, 90, 91 and 104 in both runs. Revision B's 22 and 24, which survived
every run of its bench, no longer survive: the victim-order case added to
``tb/`` sees the pick order that they change.

Own checks
----------

``make revb1_checks`` ran on the layout of ``make revb1`` at 0dffcb5, with
the SRAM lead read on run22's FF parasitics, and every check passed::

   PASS  utilization 53.6% (53% target, 52 to 54 routed)
   PASS  SLVT 0 of 41680 cells, 0.0% (25% at most)
   PASS  every scan flop on a chain (9635 of 9635, 0 reached twice)
   PASS  16 chains within 2% (602 to 603 flops)
   SRAM clock lead: all passed                     (62.0 to 86.1 ps, 45 at least)
   SCAN PASS                                       (every chain of 9_final.v)
   eco chains: all 9743 lines of the chain order equal revision B's
   reset x: PASS                                   (RTL and routed netlist, 0 unknown samples)
   spare report: 50 used spares, the farthest connection 140.7 um
   spare check: all passed
   PASS  revision field reads version 2 from the revision cells
   eco2 cut: tests/cases/eco2_spares.def equals a fresh cut

The keep-out, layer and pin-side items of the layout check passed too. Each
planted fault failed as it must: the layout check's faults, the SRAM lead's
two faults and two inputs that it cannot run on, a scan chain broken in one
place, the RTL with AXI_CACHE's reset removed (``m_axi_awcache`` unknown
after reset in 1,714 samples), the five faults of the spare check, the four
faults of the used list (``left_out`` among them: ``spare_0_nor2``, left out
of the list, fails as untied and connected), the revision field folded to
constants, a chain order with two flops swapped, and the planted patch of
``make eco2_edit_fault``, which stops the assignment::

   eco spares: STOP, no unused spare flop within 60 um of planted_25's pins at (62.9, 11.6):
   the nearest free one is 62.7 um away, and 18 spare flop cells lie within reach, all taken

The hand-off views of the 900 MHz bin (``make revb1_handoff``, from run22,
into ``build/revb1/handoff_900/``) passed all 102 items, with every timing
model within 1.2 ps of sign-off on its paths, and each of the nine planted
faults was caught. The 800 MHz bin's views (from run23, into
``build/revb1/handoff_800/`` at 1,250 ps) passed all 102 items in the same
way, within 1.2 ps, with the nine faults caught. Each set was written one
timing corner per session.

Rebuilds
--------

On a clean clone of aab977d, ``make final eco grade revb revb1 THREADS=8``
rebuilt every release's final DEF in 15.0 minutes, beside run22. Each equals
the build it was released from, and release 1.5's equals the one that run22
and run23 judged:

.. csv-table::
   :header: "release", "target", "final DEF", "md5"

   "1.1", "``make final``", "``build/flow/9_final.def``", "6904c46cfdca4da3dcf5ca2a6017fe68"
   "1.2", "``make eco``", "``build/eco1/flow/9_final.def``", "b799c18815874c3ec2b503f06ef73617"
   "1.3", "``make grade``", "``build/tss_900/flow/9_final.def``", "0d1769f97a8bd8aa9a477259c5934acc"
   "1.4", "``make revb``", "``build/revb/flow/9_final.def``", "221f7f50763bb022b913487ed53c8dc3"
   "1.5", "``make revb1``", "``build/revb1/flow/9_final.def``", "4f7932ca62a7932a4f82b7fd8332d7da"

What failed or was not checked
------------------------------

* The first two forms of the patch missed setup, as the timing section
  gives. Each was routed and timed by the edit stages and then replaced in
  ``eco/eco2/patch.txt``; only the third is committed.
* The comparison stage is a simulation of 16,384 patterns, so its "0 differ"
  on the edited netlist is evidence, not a proof. The proof is sign-off's
  equivalence of the routed netlist with the resynthesized patched RTL, which
  passed in run22 and run23.
* The assignment weighs distance alone. Timing enters through the patch's
  ``near`` lines, which draw the registers, their next-state and held-value
  gates and the load inverters towards the cache ports, and through the
  timing stage, which is read, not enforced: the stages do not stop on a
  setup or hold miss.
* No mutant drops the scratch term of the refusal alone. Spills run from
  record 0 up and a CONFIG waits for both queues, so scratch records are
  never spilled while no pixel record is, and no bench run can see it.
* Coverage of the patched RTL leaves line 227 of ``tss_cmd_decoder.sv`` and
  its branch uncovered: the empty default arm of the CONFIG case, which only
  an accepted register 5 to 15 would reach.
* ``make eco2_cut_check`` was seen failing once, on a copy of the cut with
  one spare renamed, by hand; no make target plants that fault.
* On the first ``make revb1`` the full flow's final rule added its own
  prerequisites to the edit's final stage, so a whole new layout was placed
  and routed in ``build/revb1/flow/`` before the edit's final stage wrote
  over it. ``METAL_ONLY`` in ``grade/revb1.mk`` now drops that rule, and the
  stray stages were deleted before the runs.
* The GDS of two builds of the same DEF differ in their md5 sums (the
  rebuild below), so releases are compared by their final DEF.
* The first trial of the five-lane CI failed, because three lanes made
  ``build/eco1/src`` at once. The copies are now made before the lanes.
* No test pattern set was made for revision B1's spare flops, which now
  capture function (the test document says so).
