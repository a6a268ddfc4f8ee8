# Combiner 1 east of the south context SRAM

# Keep lane 1's combiner on one side of the macro
# Timed at 800 ps, the placer split combiner 1 around the south context SRAM,
# and 255 of its nets crossed over the macro, where the grid's straps leave a
# few horizontal tracks per gcell: every overflowed edge of the first global
# route lay over or beside it. A region holds the combiner's cells east of the
# macro and its halo. The placer keeps other cells out of it.
set block [ord::get_db_block]
source $::env(LAYOUT_DIR)/scripts/units.tcl
set labels [unit_labels $block]

set macro [$block findInst {u_context_bank.g_ram[2].u_ram.u_macro}]
if {$macro eq "NULL"} {
  error "region: no south context SRAM"
}
# Size the region from the combiner's cell area at the region density
# It spans the lower half of the core and starts past the macro's halo.
set core [$block getCoreArea]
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
