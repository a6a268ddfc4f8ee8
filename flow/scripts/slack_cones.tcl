# Negative-slack cones by unit

# Read the slow corner, both thresholds, and the routed design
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
set block [ord::get_db_block]

# Time the functional mode on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/layer_rc.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
report_worst_slack -max
puts "CONES period [get_property [get_clocks clk] period] ps"

# Give each cell to its unit
source [file dirname [info script]]/units.tcl
set label [unit_labels $block]
proc unit_of {name} {
  global label
  if {[dict exists $label $name]} {
    return [dict get $label $name]
  }
  return top
}

# Count cells on negative-slack paths
# A cell is in a cone where a path through one of its pins misses. The SLVT a
# cell needs follows its slack: at SS an SLVT cell is about 17% faster and
# wires about a fifth of the logic delay do not improve, so a path of 631 ps of
# logic gains about 86 ps when all its cells are swapped.
set full_gain [expr {0.17 * 0.8 * 631.0}]
set totals {}
set cone {}
set cone_flops {}
set needed {}
set worst_unit {}
set cell_table [open $::env(REPORT).cells.csv w]
puts $cell_table "cell,master,unit,slack_ps"
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} $master_name]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  dict incr totals $unit
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst < 1e29} {
    puts $cell_table "[get_full_name $cell],$master_name,$unit,[format %.1f $worst]"
  }
  if {$worst < 0} {
    dict incr cone $unit
    set share [expr {min(1.0, -$worst / $full_gain)}]
    dict set needed $unit [expr {([dict exists $needed $unit] ? [dict get $needed $unit] : 0.0) + $share}]
    if {[regexp {^(DFF|SDF)} $master_name]} {
      dict incr cone_flops $unit
    }
    if {![dict exists $worst_unit $unit] || $worst < [dict get $worst_unit $unit]} {
      dict set worst_unit $unit $worst
    }
  }
}

close $cell_table

# Write the table
set report [open $::env(REPORT) w]
puts $report [format "%-18s %8s %8s %8s %8s %10s" unit cells cone flops needed worst_ps]
set all_cells 0
set all_cone 0
set all_needed 0.0
foreach unit [lsort [dict keys $totals]] {
  set cells [dict get $totals $unit]
  set in_cone [expr {[dict exists $cone $unit] ? [dict get $cone $unit] : 0}]
  set flops [expr {[dict exists $cone_flops $unit] ? [dict get $cone_flops $unit] : 0}]
  set need [expr {[dict exists $needed $unit] ? [dict get $needed $unit] : 0.0}]
  set worst [expr {[dict exists $worst_unit $unit] ? [format %.1f [dict get $worst_unit $unit]] : "-"}]
  puts $report [format "%-18s %8d %8d %8d %8.0f %10s" $unit $cells $in_cone $flops $need $worst]
  puts "CONES unit $unit cells $cells cone $in_cone flops $flops needed [format %.0f $need] worst $worst"
  incr all_cells $cells
  incr all_cone $in_cone
  set all_needed [expr {$all_needed + $need}]
}
puts $report [format "%-18s %8d %8d %8s %8.0f" total $all_cells $all_cone "" $all_needed]
puts "CONES total cells $all_cells cone $all_cone needed [format %.0f $all_needed]"

# Find the worst path of each class
# Classes go by endpoint, the input stream by its start at the port.
set classes {
  input_stream {-from {s_axis_*}}
  gate_enable {-from {s_axis_*} -to {*/ENA}}
  combiner_c1 {-to {u_combiner*.c1_*}}
  combiner_c2 {-to {u_combiner*.c2_*}}
  combiner_c3 {-to {u_combiner*.c3_*}}
  basis {-to {u_basis*}}
  gradient {-to {u_update.gradient_*}}
  update {-to {u_update.g_coef*} }
  update_lanes {-to {u_update.lane*}}
  slicer {-to {u_slicer*}}
  output_port {-to {m_axis_*}}
}
puts $report ""
puts $report [format "%-14s %10s  %s" class slack_ps endpoint]
foreach {class arguments} $classes {
  set options {}
  foreach {flag pattern} $arguments {
    if {[string match {*/*} $pattern]} {
      set objects [get_pins -quiet -hierarchical $pattern]
    } elseif {[string match {[sm]_axis_*} $pattern]} {
      set objects [get_ports $pattern]
    } else {
      set objects [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"]
    }
    if {![llength $objects]} {
      puts "CONES class $class: nothing matches $pattern"
      exit 1
    }
    lappend options $flag $objects
  }
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
  if {![llength $paths]} {
    puts $report [format "%-14s %10s  %s" $class - "no timed path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  set endpoint [get_full_name [$path pin]]
  puts $report [format "%-14s %10.1f  %s" $class $slack $endpoint]
  puts "CONES class $class slack [format %.1f $slack] endpoint $endpoint"
}
close $report
puts "CONES result written"
