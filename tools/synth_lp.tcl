# Synthesis of nleq_lp

# Price switching power at the workload's activity
# The dump of the workload's ports, named by SYNTH_ACTIVITY, drives the
# estimate, and every other step of the shared script applies unchanged.
if {![info exists ::env(SYNTH_ACTIVITY)] || ![file readable $::env(SYNTH_ACTIVITY)]} {
  error "synth: SYNTH_ACTIVITY names no readable port dump"
}
rename synthesize kit_synthesize
# The power goal would also turn register enables into clock gates of its own,
# with their test enable tied low, so that the registers behind them stop
# shifting when scan_en is high: the scan shift run on the final netlist found
# chain 0 broken behind such a gate on u_input_parser.switch_age. Only the
# RTL's clock gates, each with scan_en as its test enable, are kept.
proc synthesize {args} {
  read_activity -scope nleq_tb/dut $::env(SYNTH_ACTIVITY)
  set_clock_gating -off
  kit_synthesize -goal power {*}$args
}

# Free the small xp and x1p cells, but not the hold cells
# Their inputs load the nets about half as much as the x1 sizes, and the
# layout of release 1.5 routes them. The HB delay cells would otherwise stand
# in for buffers on ports.
rename set_dont_use kit_set_dont_use
proc set_dont_use {cells} {
  kit_set_dont_use [concat [lsearch -all -inline -not -regexp $cells {x1?p}] HB*]
}
source [file join [file dirname [info script]] synth.tcl]
