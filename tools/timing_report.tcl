# Final timing reports as sign-off times them
# The router's timer adds the slower edge of a stack whose inputs share one
# net, which sign-off's timer leaves out. Timing such inputs one at a time took
# the flow's worst setup on run8 from 25.4 to 6.2 ps of sign-off's
# (runs/correlation.rst). It is set after the last repair, so the layout keeps
# the pessimistic view. The hand-off timing models and their check's sessions
# of the flat block set it too: with the default, revision B's models came out
# 31.3 ps pessimistic in tb_evict_valid's hold at SS.
set_joint_inputs 0
