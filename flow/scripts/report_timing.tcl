# Placed timing at the slow corner

set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the slow corner and the placed design
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
source [file dirname [info script]]/layer_rc.tcl
estimate_parasitics -placement

# Sum up
set report [open $::env(REPORT) w]
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts $report [format "wns %.1f ps" [worst_slack -max]]
puts $report [format "tns %.1f ps" [total_negative_slack -max]]
puts $report "cells $cells"
puts $report [format "area %.1f um2 of standard cells and taps" $area]

# Rank the register banks by their worst setup slack
# A bank is a register name without its bit index.
set worst {}
foreach end [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $end slack_max]
  if {$slack eq "" || abs($slack) > 1e6} {
    continue
  }
  set name [get_full_name $end]
  regsub {/[^/]+$} $name {} bank
  regsub -all {\[[0-9]+\]} $bank {} bank
  regsub {\$.*$} $bank {} bank
  if {![dict exists $worst $bank] || $slack < [lindex [dict get $worst $bank] 0]} {
    dict set worst $bank [list $slack $name]
  }
}
set ranked [lsort -real -index 1 [lmap {bank entry} $worst {list $bank [lindex $entry 0] [lindex $entry 1]}]]
puts $report ""
puts $report [format "%-60s %10s  %s" bank slack_ps endpoint]
foreach row $ranked {
  puts $report [format "%-60s %10.1f  %s" {*}$row]
}
close $report

# Print the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $::env(REPORT)
puts "Wrote $::env(REPORT)"
