# Decap cells and spare landings

# Fill the free sites beside the switching loads with decap cells
source $::env(LAYOUT_DIR)/scripts/decap.tcl

# Land every spare pin before the router runs
# The landing script keeps its state in global variables, so it runs at the
# top level rather than inside the flow's hook procedure.
set ::env(LANDINGS) $::env(RESULTS_DIR)/spare_landings.txt
set ::env(REPORT) $::env(REPORTS_DIR)/spare_landings.txt
set ::env(WORK) $::env(RESULTS_DIR)/landings
file mkdir $::env(WORK)
uplevel #0 [list source $::env(LAYOUT_DIR)/trial/landings.tcl]
