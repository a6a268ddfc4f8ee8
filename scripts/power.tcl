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

# Report each instance and each clock net for the breakdown
# The second instance report holds every flop's data pins still, so that a
# flop's internal power there is what its clock pin alone draws.
if {[info exists ::env(INSTANCE_REPORT)] && $::env(INSTANCE_REPORT) ne ""} {
  foreach name {CLOCK_ONLY_REPORT NET_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "INSTANCE_REPORT needs $name as well"
    }
  }
  set instances [get_cells *]
  if {[catch {report_power -instances $instances -format json -digits 9 > $::env(INSTANCE_REPORT)} message]} {
    stop "instance power failed: $message"
  }
  puts "wrote $::env(INSTANCE_REPORT) for [llength $instances] instances"

  # Write the pin and wire load of every net
  set scene [sta::cmd_scene]
  set nets [get_nets -hierarchical *]
  set handle [open $::env(NET_REPORT) w]
  puts $handle "net,pin_fF,wire_fF"
  foreach net $nets {
    set pin_cap [sta::Net_pin_capacitance $net $scene max]
    set wire_cap [sta::Net_wire_capacitance $net $scene max]
    puts $handle [format "%s,%.6f,%.6f" [get_full_name $net] [expr {$pin_cap * 1e15}] [expr {$wire_cap * 1e15}]]
  }
  close $handle
  puts "wrote $::env(NET_REPORT) for [llength $nets] nets"

  # Hold the data pins of every flip-flop still
  set quiet 0
  set flops [concat [get_cells * -filter "ref_name =~ DFF*"] [get_cells * -filter "ref_name =~ SDF*"]]
  foreach flop $flops {
    foreach pin [get_pins -of_objects $flop -filter "is_clock == 0"] {
      set_power_activity -pins $pin -activity 0 -duty 0
      incr quiet
    }
  }
  if {[catch {report_power -instances $instances -format json -digits 9 > $::env(CLOCK_ONLY_REPORT)} message]} {
    stop "clock-only instance power failed: $message"
  }
  puts "wrote $::env(CLOCK_ONLY_REPORT) with $quiet flop pins held still"
}
exit 0
