# Standard-cell power from simulated activity

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# Check the inputs
foreach name {NETLIST TOP LIBERTY SDC SAIF SCOPE PERIOD_NS REPORT ANNOTATION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "environment variable $name is not set"
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat $::env(NETLIST) $::env(LIBERTY) $::env(SDC) $::env(SAIF) $spef] {
  if {![file readable $file]} {
    stop "missing file $file"
  }
}
puts "power: $::env(NETLIST) with activity from $::env(SAIF)"

# Read the design at the typical corner
if {[catch {
  foreach file $::env(LIBERTY) {
    read_liberty $file
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  read_sdc $::env(SDC)
} message]} {
  stop "cannot read the design: $message"
}

# Take the extracted parasitics and the built clock tree where they exist
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    stop "cannot read $spef: $message"
  }
  set_propagated_clock [all_clocks]
  puts "parasitics from $spef, clocks propagated"
} else {
  puts "no parasitics given: wire loads are left out and clocks are ideal"
}

# Check that the simulated clock is the constrained one
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  stop "[llength $clocks] clocks in $::env(SDC), one expected"
}
set period [get_property [lindex $clocks 0] period]
set wanted [expr {$::env(PERIOD_NS) * 1000.0}]
if {abs($period - $wanted) > 0.01 * $wanted} {
  stop "the SDC clock period is $period ps, the simulated one $wanted ps"
}

# Read the activity and report
if {[catch {
  read_saif -scope $::env(SCOPE) $::env(SAIF)
  report_activity_annotation > $::env(ANNOTATION)
  report_power -format json -digits 6 > $::env(REPORT)
} message]} {
  stop "power analysis failed: $message"
}
puts "wrote $::env(REPORT) and $::env(ANNOTATION)"
exit 0
