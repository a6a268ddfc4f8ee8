# Combiner region off

# Take the region out once the combiner is placed
# Tree and hold buffers join no group, and the legalizer kept them out of the
# region: a leaf buffer pushed to its edge drove 60 flops over 46 um and broke
# the clock slew limit at TT. Taken out before the tree, the region still
# guides the placement and its repair.
set block [ord::get_db_block]
set region [$block findRegion combiner1_east]
if {$region eq "NULL"} {
  error "region: combiner1_east not found"
}
foreach group [$block getGroups] {
  if {[$group getName] eq "combiner1_east"} {
    odb::dbGroup_destroy $group
  }
}
odb::dbRegion_destroy $region
puts "Region: combiner1_east taken out"
