# Setup slack of listed endpoints

# Read the slow corner and the routed design
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ODB)

# Time the mode on the flow's own extraction
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/layer_rc.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(REPORT).spef
read_spef $::env(REPORT).spef
file delete $::env(REPORT).spef
report_worst_slack -max

# Write each listed endpoint's slack in ps
set handle [open $::env(ENDPOINTS)]
set out [open $::env(REPORT) w]
set count 0
while {[gets $handle name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    set ports [get_ports -quiet $name]
    if {[llength $ports] != 1} {
      puts "GAP missing endpoint $name"
      exit 1
    }
    set slack [get_property $ports slack_max]
  } else {
    set slack [get_property $pins slack_max]
  }
  puts $out "$name\t$slack"
  incr count
}
close $out
close $handle
puts "GAP wrote $count endpoints to $::env(REPORT)"

# Measure the delay of the hold buffers at this corner
set delays {}
foreach inst [get_cells -quiet hold*] {
  set input [get_pins -quiet [get_full_name $inst]/A]
  set output [get_pins -quiet [get_full_name $inst]/Y]
  if {[llength $input] != 1 || [llength $output] != 1} {
    continue
  }
  foreach edge {rise fall} {
    set start [get_property $input arrival_max_$edge]
    set end [get_property $output arrival_max_$edge]
    if {$start ne "" && $end ne "" && $start > -1e20 && $end > -1e20} {
      lappend delays [expr {$end - $start}]
    }
  }
}
if {[llength $delays]} {
  set delays [lsort -real $delays]
  puts [format "GAP hold buffers %d edges, delay median %.1f ps, 95th percentile %.1f ps, largest %.1f ps" \
    [llength $delays] [lindex $delays [expr {[llength $delays] / 2}]] \
    [lindex $delays [expr {int(0.95 * ([llength $delays] - 1))}]] [lindex $delays end]]
} else {
  puts "GAP hold buffers none timed"
}
