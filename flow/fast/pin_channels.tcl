# Channels in front of the SRAM pins

# Keep logic back from each context SRAM's pin side
# With the combiners packed beside them, the global router overflowed at the
# pin side of the north-east context SRAM, where about 140 pins meet the cells
# around them. A soft blockage along each context SRAM's pin side, and around
# its corners, leaves those tracks to the macro's own nets and hold buffers.
set block [ord::get_db_block]
set depth [ord::microns_to_dbu $::env(PIN_CHANNEL_UM)]
set channels 0
foreach inst [$block getInsts] {
  if {![string match fakeram_256x64 [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient eq "R0"} {
    set x1 [expr {[$box xMin] - $depth}]
    set x2 [$box xMin]
  } elseif {$orient eq "MY"} {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $depth}]
  } else {
    error "channels: [$inst getName] stands in $orient, not R0 or MY"
  }
  set y1 [expr {[$box yMin] - $depth}]
  set y2 [expr {[$box yMax] + $depth}]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
  incr channels
  puts [format "Channels: %s pins %s, soft blockage x %.2f to %.2f um, y %.2f to %.2f um" [$inst getName] \
    [expr {$orient eq "R0" ? "west" : "east"}] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2] \
    [ord::dbu_to_microns $y1] [ord::dbu_to_microns $y2]]
}
if {$channels != 3} {
  error "channels: $channels context SRAMs found, 3 expected"
}
