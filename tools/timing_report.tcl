# Final timing reports as sign-off times them
# The router's timer adds the slower edge of a stack whose inputs share one
# net, which sign-off's timer leaves out. Timing such inputs one at a time took
# the flow's worst setup on run8 from 25.4 to 6.2 ps of sign-off's
# (runs/correlation.rst). It is set after the last repair, so the layout keeps
# the pessimistic view.
set_joint_inputs 0
