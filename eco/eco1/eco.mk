# ECO 1 on release 1.1: tdo cleared by trst_n
ECO_PATCHES   = eco/eco1/tap.patch eco/eco1/bench.patch eco/eco1/reset_tb.patch
ECO_REGISTERS = u_tap.tdo_q
