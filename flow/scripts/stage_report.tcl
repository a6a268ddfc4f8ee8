# Stage figures

# Read the slow and fast corners
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set lib_dir $platform/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}
read_db $::env(ODB)
set stage $::env(STAGE)
set block [ord::get_db_block]

# Read the mode's constraints and the parasitics that the stage has
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source [file dirname [info script]]/layer_rc.tcl
if {$stage ni {floorplan place}} {
  set_propagated_clock [all_clocks]
}
switch $stage {
  grt {
    estimate_parasitics -global_routing
  }
  route -
  final {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(REPORT).spef
    read_spef $::env(REPORT).spef
    file delete $::env(REPORT).spef
  }
  default {
    estimate_parasitics -placement
  }
}

# Count cells and area
# Utilization counts standard cells, taps and macros over the core, as the
# specification does, and leaves out fill cells.
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Time the mode
# Setup counts at the slow corner and hold at the fast one. The shift mode is
# read for hold alone.
set mode $::env(MODE)
set report [open $::env(REPORT) w]
foreach {path_delay corner} {max slow min fast} {
  with_output_to_variable text {
    report_checks -path_delay $path_delay -corner $corner -group_path_count 3 -fields {slew cap fanout}
  }
  puts $report "Mode $mode, worst [expr {$path_delay eq "max" ? "setup" : "hold"}] paths at the $corner corner"
  puts $report $text
}

# In the shift mode scan_en is data: report its worst paths of each kind
if {$mode eq "shift"} {
  foreach {path_delay corner} {max slow min fast} {
    with_output_to_variable text {
      report_checks -path_delay $path_delay -corner $corner -through [get_ports scan_en] \
        -fields {slew cap fanout}
    }
    puts $report "Mode $mode, worst scan_en [expr {$path_delay eq "max" ? "setup" : "hold"}] path at the $corner corner"
    puts $report $text
  }
}
close $report
set figures [list stage $stage mode $mode]
if {$mode eq "func"} {
  lappend figures setup_wns_ps [format %.1f [worst_slack -max -corner slow]]
  lappend figures setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]
}
lappend figures ${mode}_hold_wns_ps [format %.1f [worst_slack -min -corner fast]]
if {$mode eq "shift"} {
  foreach {path_delay corner key} {max slow scan_en_setup_ps min fast scan_en_hold_ps} {
    set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -through [get_ports scan_en]] 0]
    if {$path eq ""} {
      error "stage report: no scan_en path in the shift mode"
    }
    lappend figures $key [format %.1f [get_property $path slack]]
  }
}
lappend figures ${mode}_hold_tns_ps [format %.1f [total_negative_slack -min -corner fast]]
lappend figures cells $cells cell_area_um2 [format %.1f $cell_area] core_area_um2 [format %.1f $core_area]
lappend figures utilization_pct [format %.2f $utilization]

# Print the figures
foreach {key value} $figures {
  puts "FIGURE $key $value"
}
