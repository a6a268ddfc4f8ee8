# Layout step of the slicer's cosine mend (laypnr)
#
# The routed, landed design takes on the netlist of scripts/slicer_swap.py:
# laypnr's update_layout keeps every cell and wire that still serves, places
# the new logic of the slicers' S3 stage, repairs it and routes it globally.
# The router then wires the changed nets, and the rows are filled again.
# MEND_IN and MEND_OUT name the databases in the results folder, MEND_NETLIST
# the changed netlist; the functional mode's constraints were copied there as
# mend_func.sdc.

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MEND_IN) mend_func.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc mend_timing {when} {
  set spef $::env(RESULTS_DIR)/5_mend.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
  puts "MEND $when setup_wns_ps [format %.1f [worst_slack -max -corner slow]]"
  puts "MEND $when setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]"
  puts "MEND $when hold_wns_ps [format %.1f [worst_slack -min]]"
  puts "MEND $when slew_violations [sta::max_slew_violation_count]"
  puts "MEND $when capacitance_violations [sta::max_capacitance_violation_count]"
}

mend_timing before
set cells_before [llength [$block getInsts]]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}

update_layout -top nleq -sdc $::env(RESULTS_DIR)/mend_func.sdc \
  -extract_args "-ext_model_file $::env(RCX_RULES)" $::env(MEND_NETLIST)

set moved 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr added
  } elseif {[dict get $placed $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "MEND cells added $added"
puts "MEND cells moved $moved"

detailed_route -output_drc $::env(REPORTS_DIR)/5_mend_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set report [open $::env(REPORTS_DIR)/5_mend_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "MEND router violations $router_violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
mend_timing after
write_db $::env(RESULTS_DIR)/$::env(MEND_OUT)
if {$router_violations > 0} {
  puts "MEND result with faults"
} else {
  puts "MEND result changed"
}
