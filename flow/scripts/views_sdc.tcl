# Hand-off constraints of one mode

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set lib_dir $platform/lib/NLDM
set mode $::env(VIEW_MODE)
set views $::env(VIEWS)

# Read the typical corner, the routed design and its parasitics
# The constraints name the libraries that were read, so a design reads only
# the thresholds it uses (VIEW_VTS).
foreach vt $::env(VIEW_VTS) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ODB)
read_spef $views/nleq_tt.spef

# Read the mode's constraints against the built tree and write them out
# The port delays then name the register whose clock arrival is nearest the mean.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/nleq_$mode.sdc
puts "Views: wrote $views/nleq_$mode.sdc"
