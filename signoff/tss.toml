include = "signoff/tss.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tss.v"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tss_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tss_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tss_bist.sdc"]

# SRAMs: the kit has no model for fakeram7_64x256, so all three use our own
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched after placement; scan_out is tied low in the RTL"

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
reason = "the TAP's reset, asynchronous to tck by IEEE 1149.1; it is held for at least two tck edges and released while TMS is high, so the TAP leaves it in Test-Logic-Reset"

# tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_q"]
reason = "the BIST start level from the TAP's control register, into clk through u_mbist.u_start_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.active_q", "u_mbist.done_q", "u_mbist.aborted_q"]
reason = "BIST running, done and aborted levels, into tck through u_tap.u_status_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass_q"]
reason = "the pass bits hold still from before done rises; the tck result register loads them on the rising edge of the synchronized done"
