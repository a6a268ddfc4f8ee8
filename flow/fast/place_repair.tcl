# Threshold swaps and setup repair after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
source $::env(LAYOUT_DIR)/scripts/dont_use.tcl
source $::env(LAYOUT_DIR)/scripts/vt_swap.tcl

# Swap cells on late paths first
# Swaps keep every footprint, so that repair spends area only on what is left.
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
vt_swap $::env(VT_PLACE_MARGIN) $::env(VT_CAPS)

# Repair setup alone, in LVT, where swaps left a miss
# Repair aims beyond the margin for the wires to come. Run on a met design it
# upsized about 2,500 cells for 0.8% of area, which the outline cannot spare.
if {[worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100 -skip_vt_swap -verbose
}
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
