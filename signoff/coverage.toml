# Coverage exclusions: code that no input can reach

[[coverage.exclude]]
module = "tss_scheduler"
text = ["if (upd_ready && !drop_pending_q) begin"]
reason = "the RELEASE decision's else arm is dead: the decision comes two cycles after a lookup that needs an empty update queue, which takes one update per cycle, so the queue cannot be full then; and the pending DROP is issued before the tile buffer takes it, which is what ends the previous RELEASE, so drop_pending_q is low"
