# Register-file placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set track_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]

# Find the macros by their masters, in the order of their names
set context {}
set history {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend context $inst }
    fakeregfile_64x64 { lappend history $inst }
  }
}
proc by_name {a b} {
  string compare [$a getName] [$b getName]
}
set context [lsort -command by_name $context]
set history [lsort -command by_name $history]
if {[llength $context] != 3 || [llength $history] != 2} {
  error "macros: expected 3 context and 2 history register files, found [llength $context] and [llength $history]"
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc snap_down {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc snap_up {value origin pitch} {
  expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

# Line the macros up with the M5 straps
# Each macro's west edge sits a whole number of macro strap pitches from the
# core edge, and the macro pitch divides the core grid's, so the straps over
# every macro stand at the same places against the core straps beside it.
set strap_origin $core_llx
set strap_step $::env(MACRO_STRAP_PITCH)
if {abs(round($::env(CORE_STRAP_PITCH) / $strap_step) * $strap_step - $::env(CORE_STRAP_PITCH)) > 1e-6} {
  error "macros: the macro strap pitch $strap_step does not divide the core pitch $::env(CORE_STRAP_PITCH)"
}

proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "Macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Put the history register files in the west corners, pins east
# A northern macro drops by less than a track below the core edge, so that its
# pins sit on the M4 tracks.
lassign [size_of [lindex $history 0]] history_width history_height
set history_x [snap_up $core_llx $strap_origin $strap_step]
put [lindex $history 0] $history_x [snap_down [expr {$core_ury - $history_height}] 0 $track_pitch] MY
put [lindex $history 1] $history_x $core_lly MY

# Put contexts 0 and 1 back to back at the north centre, pins facing out
# Context 2 sits below context 0 at the south edge. Each macro's M4 obstruction
# fills it to the edge, and wide M4 needs 72 nm of space, so the backs stay at
# least that far apart, rounded up to the strap lattice.
lassign [size_of [lindex $context 0]] context_width context_height
set back_gap 0.072
set pair_step [expr {ceil(($context_width + $back_gap) / $strap_step - 1e-6) * $strap_step}]
set centre [expr {($core_llx + $core_urx) / 2.0}]
set west_x [snap_down [expr {$centre - $pair_step / 2.0}] $strap_origin $strap_step]
put [lindex $context 0] $west_x [snap_down [expr {$core_ury - $context_height}] 0 $track_pitch] R0
put [lindex $context 1] [expr {$west_x + $pair_step}] [snap_down [expr {$core_ury - $context_height}] 0 $track_pitch] MY
put [lindex $context 2] $west_x $core_lly R0

# Give every macro a halo, and a channel on its pin side
# The channel is a soft blockage: global placement leaves it empty, and the
# hold buffers that repair adds later can be legalized into it beside the pins.
set halo $::env(MACRO_ROWS_HALO_X)
set channel $::env(MACRO_PIN_CHANNEL_UM)
foreach inst [concat $history $context] {
  set box [$inst getBBox]
  set llx [ord::dbu_to_microns [$box xMin]]
  set lly [ord::dbu_to_microns [$box yMin]]
  set urx [ord::dbu_to_microns [$box xMax]]
  set ury [ord::dbu_to_microns [$box yMax]]
  set h [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $h $h $h $h
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {$urx + $halo}]
    set x1 [expr {$x0 + $channel}]
  } else {
    set x1 [expr {$llx - $halo}]
    set x0 [expr {$x1 - $channel}]
  }
  set y0 [expr {max($lly - $halo, $core_lly)}]
  set y1 [expr {min($ury + $halo, $core_ury)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}
