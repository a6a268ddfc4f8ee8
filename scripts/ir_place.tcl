# Static IR drop of a placed or routed design
# With SPEF set, the routed design's extracted wires replace the placement's
# estimate.

# Read the typical corner and the placed design
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PROJECT_DIR)/flow/scripts/layer_rc.tcl
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Read the cells' activity from a simulation of the placed or routed netlist
read_saif -scope $::env(SCOPE) $::env(SAIF)
set power [sta::design_power [sta::cmd_corner]]
set cells [expr {[lindex $power 3] - [lindex $power 15]}]
puts [format "IR: standard cells draw %.2f mW" [expr {$cells * 1e3}]]

# Give each macro the power that the limits give it
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(MACRO_POWER_MW) $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::env(MACRO_POWER_MW) $master] * 1e-3}]
    lappend macros $inst
  }
}
if {[llength $macros] != 5} {
  error "ir: [llength $macros] macros with a planned power, 5 expected"
}

# Solve each rail, fed over the top straps as the block's M9 pins feed it
set supply [expr {[info exists ::env(IR_SUPPLY_V)] ? $::env(IR_SUPPLY_V) : 0.7}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $::env(REPORT) w]
puts $report [format "IR cells %.2f mW from %s, macros %s mW" [expr {$cells * 1e3}] [file tail $::env(SAIF)] \
  $::env(MACRO_POWER_MW)]
foreach net {VDD VSS} {
  set file $::env(OUT_DIR)/$net.voltage.csv
  analyze_power_grid -net $net -source_type FULL -voltage_file $file
  set ideal [expr {$net eq "VDD" ? $supply : 0.0}]

  # Find the worst drop of the rail and of the pins over each macro
  set handle [open $file]
  gets $handle header
  set worst 0.0
  set over {}
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {abs($voltage - $ideal)}]
    set worst [expr {max($worst, $drop)}]
    set x [lindex $fields end-2]
    set y [lindex $fields end-1]
    foreach inst $macros {
      set box [$inst getBBox]
      if {$x >= [ord::dbu_to_microns [$box xMin]] && $x <= [ord::dbu_to_microns [$box xMax]] \
          && $y >= [ord::dbu_to_microns [$box yMin]] && $y <= [ord::dbu_to_microns [$box yMax]]} {
        set name [$inst getName]
        if {![dict exists $over $name] || $drop > [dict get $over $name]} {
          dict set over $name $drop
        }
      }
    }
  }
  close $handle
  puts $report [format "IR %s worst %.2f mV, %.3f%% of %.2f V" $net [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $supply}] $supply]
  foreach inst $macros {
    set name [$inst getName]
    if {![dict exists $over $name]} {
      close $report
      error "ir: no $net pin found over $name"
    }
    puts $report [format "IR %s over %s (%s) %.2f mV, %.3f%%" $net $name [[$inst getMaster] getName] \
      [expr {[dict get $over $name] * 1e3}] [expr {100.0 * [dict get $over $name] / $supply}]]
  }
}
close $report
puts "IR result written to $::env(REPORT)"
