# Hand-off views of one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set lib_dir $platform/lib/NLDM
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set tag [dict get {ss SS tt TT ff FF} $corner]

# Read the corner's cells of every threshold voltage, the SRAM views and the
# routed design
# The netlist holds LVT cells alone today. Every Vt is read all the same, so
# that a later repair that swaps cells to RVT or SLVT cannot leave them without
# a Liberty cell and drop their arcs from the model. Where the kit gives one
# library under two names, the first in sorted order is read.
# The SRAMs have a typical view only, which every corner reads.
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ODB)

# Every cell of the netlist must have a Liberty cell
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[get_lib_cells -quiet */[$master getName]] eq ""} {
    dict incr missing [$master getName]
  }
}
if {[dict size $missing]} {
  error "views: cells without a Liberty view at $corner: $missing"
}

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
