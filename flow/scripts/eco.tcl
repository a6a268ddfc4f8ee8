# Timing ECO on the routed design, in one mode
#
# ECO_MODE names the mode, ECO_IN and ECO_OUT the databases in the results
# folder. The mode's constraints were copied there as eco_MODE.sdc, and are
# read alone, against the built tree, so that each mode is timed as sign-off
# times it: func with scan_en low, shift with scan_en as data.

set mode $::env(ECO_MODE)
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) eco_$mode.sdc
source [file dirname [info script]]/dont_use.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Print a figure, slacks to a tenth of a ps
proc figure {key value} {
  if {[string match *_ps $key]} {
    return [format %.1f $value]
  }
  return $value
}

# Extract the routes for both corners and sum up the misses
# The rules hold one model, so one extraction is read for each corner in turn.
# Setup is timed at the slow corner, and hold at the worse of the two, since
# the block closes hold at SS and at FF.
proc time_routed_design {when} {
  set spef $::env(RESULTS_DIR)/5_eco_$::env(ECO_MODE).spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
  set figures [dict create \
    setup_wns_ps [worst_slack -max -corner slow] \
    setup_tns_ps [total_negative_slack -max -corner slow] \
    hold_wns_ps [worst_slack -min] \
    hold_tns_ps [total_negative_slack -min] \
    slew_violations [sta::max_slew_violation_count] \
    capacitance_violations [sta::max_capacitance_violation_count]]
  dict for {key value} $figures {
    puts "ECO $::env(ECO_MODE) $when $key [figure $key $value]"
  }
  return $figures
}

# Describe each signal net by its pins, their cells and places
proc net_pins {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Check setup at the slow corner, hold at both corners, slew and load
set before [time_routed_design before]
set setup_wns [dict get $before setup_wns_ps]
set hold_wns [dict get $before hold_wns_ps]
set slew_violations [dict get $before slew_violations]
set capacitance_violations [dict get $before capacitance_violations]

# Pass the routed database on as it is where nothing misses
# The file is copied, not written again, so that the final stage starts from
# exactly the routed layout.
set eco_odb $::env(RESULTS_DIR)/$::env(ECO_OUT)
if {$setup_wns >= 0 && $hold_wns >= 0 && $slew_violations == 0 && $capacitance_violations == 0} {
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_IN) $eco_odb
  puts "ECO $mode result unchanged: no setup, hold, slew or capacitance violation"
  exit
}

# Note the cells and nets as they stand
# Fill cells come out so that new cells can be placed; decap cells stay where
# they are, among the cells that the legalizer keeps locked.
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [net_pins $block]

# Repair what misses on the extracted wires
# Each repair runs only for its own kind of miss, with the flow's margins.
global_route -start_incremental
if {$slew_violations > 0 || $capacitance_violations > 0} {
  repair_design_helper
}
if {$setup_wns < 0} {
  repair_timing_helper -setup
}
if {$hold_wns < 0} {
  repair_timing_helper -hold
}

# Legalize the new, resized and moved cells alone
# Every other placed cell is locked for the legalizer and unlocked after it.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO $mode cells added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]"
puts "ECO $mode cells legalized $changed"

# Remove the wires of every net whose pins changed or moved
set nets_after [net_pins $block]
set touched 0
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "ECO $mode nets rerouted $touched"

# Route the touched nets again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_${mode}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_${mode}_antennas.log

# Count the violations that the router left
set report [open $::env(REPORTS_DIR)/5_eco_${mode}_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "ECO $mode router violations $router_violations"

# Fill the rows and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the figures after the repair
set after [time_routed_design after]
dict for {key value} $before {
  puts [format "ECO %s %-24s %10s %10s" $mode $key [figure $key $value] [figure $key [dict get $after $key]]]
}
write_db $eco_odb
if {[dict get $after setup_wns_ps] < 0 || [dict get $after hold_wns_ps] < 0 || $router_violations > 0
    || [dict get $after slew_violations] > 0 || [dict get $after capacitance_violations] > 0} {
  puts "ECO $mode result repaired in part: violations remain"
} else {
  puts "ECO $mode result repaired"
}
