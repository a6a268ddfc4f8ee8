# Scan chains by clock leaf on 1.1's tree

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(LAYOUT_DIR)/scripts/dont_use.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Count the hold buffers, and those whose loads are scan inputs alone
proc scan_only {net depth} {
  if {$depth > 40} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match hold* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [scan_only $output [expr {$depth + 1}]]} {
        continue
      }
    }
    return 0
  }
  return [expr {$loads > 0 && [llength [$net getBTerms]] == 0}]
}
proc count_hold {block label} {
  set total 0
  set scan 0
  set area 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr total
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [scan_only $output 0]} {
      incr scan
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "LEAF %s hold buffers %d, on scan paths %d, on data paths %d, area %.1f um2" \
    $label $total $scan [expr {$total - $scan}] [expr {$area / $dbu / $dbu}]]
}

estimate_parasitics -placement
count_hold $block before
report_worst_slack -min

# Order the chains by leaf and repair hold again
source $::env(LAYOUT_DIR)/fast/scan_reorder.tcl
estimate_parasitics -placement
report_worst_slack -min
repair_timing_helper -hold
detailed_placement
check_placement
estimate_parasitics -placement
count_hold $block after
report_worst_slack -min
report_worst_slack -max
