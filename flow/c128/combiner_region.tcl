# Combiner 1 east of the south context file

# Keep lane 1's combiner on one side of the macro
# Without it the placer spread lane 1 on both sides of the south context file,
# and every overflowed edge of the global route lay over the macro or at its
# pins, where M6 alone crosses it. As in 1.2, a region holds the combiner's
# cells east of the macro and its halo, and the placer keeps other cells out.
set block [ord::get_db_block]
source $::env(LAYOUT_DIR)/scripts/units.tcl
set labels [unit_labels $block]

set core [$block getCoreArea]
set macro NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" \
      && [[$inst getBBox] yMax] < ([$core yMin] + [$core yMax]) / 2} {
    set macro $inst
  }
}
if {$macro eq "NULL"} {
  error "region: no south context file"
}
# Size the region from the combiner's cell area at the region density
# It spans the lower half of the core and starts past the macro's halo.
set members {}
set area 0.0
dict for {name unit} $labels {
  if {$unit eq "u_combiner1"} {
    set inst [$block findInst $name]
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set x_low [expr {[[$macro getBBox] xMax] + [ord::microns_to_dbu $::env(COMBINER_REGION_GAP)]}]
set y_low [$core yMin]
set y_high [expr {([$core yMin] + [$core yMax]) / 2}]
set height [ord::dbu_to_microns [expr {$y_high - $y_low}]]
set width [expr {$area / ($::env(COMBINER_REGION_DENSITY) * $height)}]
set x_high [expr {min([$core xMax], $x_low + [ord::microns_to_dbu $width])}]

set region [odb::dbRegion_create $block combiner1_east]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x_low $y_low $x_high $y_high
set group [odb::dbGroup_create $region combiner1_east]
foreach inst $members {
  $group addInst $inst
}
puts [format "Region: %d cells of u_combiner1 (%.1f um2) in x %.2f to %.2f um, y %.2f to %.2f um" \
  [llength $members] $area [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] \
  [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $y_high]]
