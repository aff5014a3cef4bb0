# The core clock's period in ps, one variable for every mode and every tool that
# reads the constraints: CORE_PERIOD_PS, as a Tcl or an environment variable, else
# 1,250 ps (800 MHz). The 900 MHz grade sets it to 1,111 ps. The mode files source
# this first; tss_common.tcl derives the one-core-period bounds from it.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 1250
}
