# Hand-off views of one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set lib_dir $platform/lib/NLDM
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set tag [dict get {ss SS tt TT ff FF} $corner]

# Read the corner's cells, the SRAM views and the routed design
# The SRAMs have a typical view only, which every corner reads.
foreach group {INVBUF SIMPLE AO OA SEQ} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_${tag}_nldm_*.lib*]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ODB)

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/nleq_$corner.spef
read_spef $views/nleq_$corner.spef

# Read the functional constraints against the built tree
# The view constraints have no set_driving_cell, which the timing model would
# count into every arc from an input.
set ::clock_tree_built 1
read_sdc $views/nleq_func_views.sdc
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name nleq_$corner -cell_name nleq $views/nleq_$corner.lib
puts "Views: wrote $views/nleq_$corner.lib and $views/nleq_$corner.spef"

# Write the abstract once, from the typical corner
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $views/nleq.lef
  puts "Views: wrote $views/nleq.lef"
}
