# Outline

source [file dirname [info script]]/dont_use.tcl
set block [ord::get_db_block]

# Find the row site
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Add up the SRAM macros
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set macro_area [expr {$macro_area + $width * $height}]
  }
}

# Size the core for 54% use at a width of 3:2
# FLOORPLAN_CELL_AREA is the placed standard-cell and tap area after the scan
# swap and setup repair. The clock tree and the hold buffers come later, so
# 3.6% of it is added for them, as measured on routed designs: about 290 tree
# buffers (0.7%) and 2,250 to 2,450 hold buffers (3.2 to 3.5%), mostly on the
# scan paths and at the SRAM inputs.
set allowance 0.036
set utilization 0.54
set aspect 1.5
set cell_area [expr {$::env(FLOORPLAN_CELL_AREA) * (1.0 + $allowance)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]

# Snap the core to rows and sites, keeping the area
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# Leave a margin for the pins
# The SRAM pins sit on the M4 tracks (pitch 0.048 um) only where a macro's lower
# edge lies on a multiple of 0.048 um. The margin of 2.16 um, the least common
# multiple of the track pitch and the row height, puts the south core edge on
# that grid. The northern macros drop by less than a track below their edge.
set margin 2.16
set core_llx $margin
set core_lly $margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_ury [expr {$core_ury + $margin}]

# Widen the east and west margins so that the die, the block's outline, is 3:2 too
# The side margin stays on the 0.432 um grid of tracks and sites.
set grid 0.432
set side_margin [expr {round(($aspect * $die_ury - $core_width) / 2.0 / $grid) * $grid}]
set core_llx $side_margin
set core_urx [expr {$core_llx + $core_width}]
set die_urx [expr {$core_urx + $side_margin}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_urx $die_ury]

# Report the outline
set use [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: macros %.1f um2, cells %.1f um2 with allowance" $macro_area $cell_area]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, planned use %.1f%%" \
  $core_width $core_height $die_urx $die_ury $use]
