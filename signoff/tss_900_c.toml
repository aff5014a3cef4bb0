# Revision C (release 1.7) in the 900 MHz bin: the phone part laid out anew
# with the corrected scheduler, timed at a 1,111 ps core period.
include = ["signoff/tss_900.limits.toml", "signoff/coverage.toml", "signoff/power_sources.toml"]
design = "grade/tss_900_c.json"

# ECO 2's patched RTL at version 3 synthesized, and revision C's final layout
[vars]
synth = "build/revc/synth/tss.v"
layout = "build/revc/flow/9_final"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

# modes, each at the 900 MHz bin's core period
[[mode]]
name = "func"
sdc = ["constraints/tss_func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/tss_shift.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "capture"
sdc = ["constraints/tss_capture.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "bist"
sdc = ["constraints/tss_bist.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

# SRAMs: the kit has no model for fakeram7_64x256, so all three use our own.
# Their Liberty is a run-time copy without internal power (make macro_libs), so
# that the stated macro powers are their whole dynamic power.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
lib = { slow = "build/macros/fakeram7_64x256.lib", typical = "build/macros/fakeram7_64x256.lib", fast = "build/macros/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { slow = "build/macros/fakeram_256x64.lib", typical = "build/macros/fakeram_256x64.lib", fast = "build/macros/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
lib = { slow = "build/macros/fakeram7_256x32.lib", typical = "build/macros/fakeram7_256x32.lib", fast = "build/macros/fakeram7_256x32.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after placement; scan_out is tied low in the RTL"

# fixed AXI fields and unread inputs, as the interface specifies them
[[allow]]
what = "constant_output"
names = ["m_axi_awid*", "m_axi_awsize*", "m_axi_awburst*", "m_axi_awprot*", "m_axi_wstrb*",
         "m_axi_arid*", "m_axi_arsize*", "m_axi_arburst*", "m_axi_arprot*"]
reason = "every burst has one ID, full 32-byte beats, INCR bursts, the same protection attribute and all write strobes, so these fields are tied; the cache attribute comes from AXI_CACHE"

[[allow]]
what = "unread_input"
names = ["cmd_data[54]", "cmd_data[55]"]
reason = "no command names bits 55:54; they must be 0 and are ignored, while every other bit is a field of some command"

[[allow]]
what = "unread_input"
names = ["m_axi_bid*", "m_axi_rid*"]
reason = "writes use ID 0 and reads ID 1, so the fabric returns each direction in issue order and the response IDs are not checked"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "tb_spill_last"]
reason = "the block counts the beats of every record and burst from the size it asked for, so the senders' last flags are not checked"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between clock branches"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserts asynchronously and is released through tss_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizer, so the tester drives the register resets from the pin"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's reset, TRST* of IEEE 1149.1: it resets every tck register asynchronously, the falling-edge tdo register among them, with tck running or stopped, and is released while TMS is high, so at the release every register's next state is its reset value (tdo's is 0 outside Shift-IR and Shift-DR), the status synchronizer's first stage aside"

# tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_q"]
reason = "the BIST start level from the TAP's control register, into clk through u_mbist.u_start_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.active_q", "u_mbist.done_q", "u_mbist.aborted_q"]
reason = "BIST running, done and aborted levels, into tck through the TAP's two stages u_tap.status_stage1_q and u_tap.status_stage2_q"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass_q"]
reason = "the pass bits hold still from before done rises until the next accepted start, rst_n included; the tck result register loads them on the rising edge of the synchronized done"
