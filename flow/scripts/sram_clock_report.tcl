# SRAM clock figures of a routed database
#
# For one corner in its own session (CORNER = SS or FF): each macro clock pin's
# transition and its arrival against the registers' mean, the worst setup
# slack of the SRAM read paths, the worst hold slack at the SRAM inputs, and the
# number of hold buffers. Arrivals are taken midway between early and late, as
# the port budgets take them.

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

# Mean arrival at the registers
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Macro clock pins, read paths and input hold
set report [open $::env(REPORT) w]
puts $report [format "corner %s registers %d mean_arrival_ps %.1f" $corner [llength $arrivals] $mean]
set worst_read 1e30
set worst_hold 1e30
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
foreach inst [lsort $macros] {
  foreach clock_name {clk wclk rclk} {
    set pin [get_pins -quiet $inst/$clock_name]
    if {![llength $pin]} {
      continue
    }
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    puts $report [format "clock_pin %s/%s slew_ps %.1f arrival_ps %.1f against_mean_ps %+.1f" \
      $inst $clock_name [get_property $pin slew_max_rise] $arrival [expr {$arrival - $mean}]]
  }
  foreach pin [get_pins $inst/*] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set slack [get_property $pin slack_max]
      if {$slack < $worst_read} {
        set worst_read $slack
      }
    } elseif {$direction eq "input" && [get_property $pin lib_pin_name] ni {clk wclk rclk}} {
      set slack [get_property $pin slack_min]
      if {$slack < $worst_hold} {
        set worst_hold $slack
      }
    }
  }
}
if {$worst_read > 1e29 || $worst_hold > 1e29} {
  error "sram_clock_report: no timed SRAM path"
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts $report [format "sram_read_setup_ps %.1f" $worst_read]
puts $report [format "sram_input_hold_ps %.1f" $worst_hold]
puts $report "hold_buffers $hold_buffers"
close $report
puts "sram_clock_report: $corner written to $::env(REPORT)"
