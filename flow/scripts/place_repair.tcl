# Setup repair after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
source [file dirname [info script]]/dont_use.tcl

# Repair setup alone
# Hold waits for the clock tree. The floorplan counts the hold buffers in its
# allowance, so the placed area that sizes the core must not hold them yet.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
