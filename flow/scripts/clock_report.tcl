# Clock tree figures of a routed database
#
# For each corner in its own session (CORNER = SS, TT or FF): the clock arrival
# at every register's clock pin, the spread of those arrivals, the slowest
# transition at them, the tree's wire length and the nets that carry a
# non-default rule. The SRAMs are left out. Arrivals are taken midway between
# early and late, as the port budgets take them.

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ODB)
set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(REPORT)].spef
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Arrivals and transitions at the registers' clock pins
set arrivals {}
set worst_slew 0.0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  lappend arrivals [expr {($early + $late) / 2.0}]
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
  }
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Rules and wire of the tree
set rules {}
set wire 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  dict incr rules [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  if {[$net getWire] ne "NULL"} {
    set wire [expr {$wire + [[$net getWire] getLength]}]
  }
}

set report [open $::env(REPORT) w]
foreach {key value} [list \
    corner $corner \
    registers [llength $arrivals] \
    latency_min_ps [format %.1f [lindex $arrivals 0]] \
    latency_mean_ps [format %.1f $mean] \
    latency_max_ps [format %.1f [lindex $arrivals end]] \
    register_skew_ps [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]] \
    clock_pin_slew_max_ps [format %.1f $worst_slew] \
    clock_wire_um [format %.0f [ord::dbu_to_microns $wire]]] {
  puts $report "CLOCK $key $value"
}
dict for {rule count} $rules {
  puts $report "CLOCK nets_with_rule $rule $count"
}
close $report
