# A layout without the macros that another part does not hold
#
# Writes a copy of a layout's DEF with every instance of the named masters
# taken out, so that a check that reads it with another part's views finds a
# view for every cell. The 128-context part's sign-off holds its ports and
# their order along each edge to release 1.0's final DEF, whose 256x64 SRAMs
# it does not hold.
# Inputs: DEF_IN, the layout; LEFS, the technology LEF first, then every cell
# and macro LEF that DEF_IN names; REMOVE_MASTERS, the masters to take out;
# DEF_OUT.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set removed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(REMOVE_MASTERS)} {
    dict incr removed $master
    odb::dbInst_destroy $inst
  }
}
set pins [llength [$block getBTerms]]
set left [llength [$block getInsts]]
foreach master $::env(REMOVE_MASTERS) {
  if {![dict exists $removed $master]} {
    error "ports_def: no instance of $master in $::env(DEF_IN)"
  }
}
if {$pins == 0 || $left == 0} {
  error "ports_def: $pins pins and $left instances left in $::env(DEF_IN)"
}
write_def $::env(DEF_OUT)
puts "ports_def: wrote $::env(DEF_OUT) with $pins pins and $left instances, taken out: $removed"
