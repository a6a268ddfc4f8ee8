# Shift-mode repair after the tree
#
# The clock-tree step repairs the functional mode, where scan_en is held low.
# This step reads the shift-mode constraints alone, in a session of its own, so
# that scan_en is timed as data: its buffer tree, the scan-enable pins of the
# scan flops and the test-enable pins of the clock gates, and the scan paths
# from each flop to the next. Slew and load are repaired first, then hold at
# both corners with the flow's hold margin. Setup at the 10 ns shift clock is
# reported, not repaired: it has nanoseconds to spare.

# Read the constraints against the built tree
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_shift.sdc
source [file dirname [info script]]/dont_use.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc shift_figures {when} {
  puts [format "SHIFT %s setup_wns_ps %.1f" $when [worst_slack -max]]
  puts [format "SHIFT %s hold_wns_ps %.1f" $when [worst_slack -min]]
  puts [format "SHIFT %s hold_tns_ps %.1f" $when [total_negative_slack -min]]
  puts [format "SHIFT %s slew_violations %d" $when [sta::max_slew_violation_count]]
  puts [format "SHIFT %s capacitance_violations %d" $when [sta::max_capacitance_violation_count]]
}
shift_figures before
report_checks -path_delay min -through [get_ports scan_en] -format full_clock_expanded -digits 1

# Repair slew and load on scan_en's tree, then hold
repair_design_helper
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
shift_figures after
report_checks -path_delay min -through [get_ports scan_en] -format full_clock_expanded -digits 1
report_checks -path_delay max -through [get_ports scan_en] -format full_clock_expanded -digits 1

write_db $::env(RESULTS_DIR)/4_2_cts_shift.odb
