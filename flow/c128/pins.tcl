# Pins in 1.0's order

# Read each pin's place from 1.0's abstract
set lef_file $::env(PROJECT_DIR)/$::env(PIN_LEF)
set handle [open $lef_file]
set pins {}
set name ""
set layer ""
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set name [lindex $words 1]
      set layer ""
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$name ne "" && $layer ne ""} {
        lassign [lrange $words 1 4] x1 y1 x2 y2
        dict set pins $name [list $layer $x1 $y1 $x2 $y2]
      }
    }
    END {
      if {[lindex $words 1] eq $name} {
        set name ""
      }
    }
  }
}
close $handle

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_urx [ord::dbu_to_microns [$die xMax]]
set die_ury [ord::dbu_to_microns [$die yMax]]

# Find the stretch of the west edge between the history register files
# A pin in front of a macro would have its M4 route blocked by the macro.
set low $core_lly
set high $core_ury
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box xMin]] > $die_urx / 4.0} {
    continue
  }
  set halo [ord::dbu_to_microns [[$inst getHalo] yMax]]
  set bottom [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
  set top [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
  if {$top < $die_ury / 2.0} {
    set low [expr {max($low, $top)}]
  } else {
    set high [expr {min($high, $bottom)}]
  }
}
puts [format "Pins: west edge free from %.3f to %.3f um" $low $high]

# Sort the ports of each edge by their place in 1.0
set edges {west {} east {}}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $port]} {
    error "pins: $port is not in $lef_file"
  }
  lassign [dict get $pins $port] layer x1 y1 x2 y2
  set edge [expr {$x1 < 1.0 ? "west" : "east"}]
  dict lappend edges $edge [list $port $layer [expr {($y1 + $y2) / 2.0}] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# Spread each edge's ports over its free stretch in the same order and spacing
# The ports keep their relative places in 1.0, scaled onto the new edge and put
# on the M4 tracks, with a free track between neighbours at least. Ports that
# the spacing pushes past the end of the stretch are pushed back from there.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set placed 0
foreach edge {west east} {
  set ports [lsort -real -index 2 [dict get $edges $edge]]
  set first [lindex $ports 0 2]
  set last [lindex $ports end 2]
  if {$edge eq "west"} {
    set from [expr {$low + 0.2}]
    set to [expr {$high - 0.2}]
  } else {
    set from [expr {$core_lly + 0.2}]
    set to [expr {$core_ury - 0.2}]
  }
  set scale [expr {($to - $from) / ($last - $first)}]
  set track_from [lindex $tracks [lsearch -bisect -integer $tracks [ord::microns_to_dbu $from]]]
  set track_to [lindex $tracks [lsearch -bisect -integer $tracks [ord::microns_to_dbu $to]]]
  if {$track_from < [ord::microns_to_dbu $from]} {
    incr track_from $pitch
  }

  # Snap each port to a track, then keep two tracks between neighbours
  set ys {}
  foreach entry $ports {
    set target [ord::microns_to_dbu [expr {$from + ([lindex $entry 2] - $first) * $scale}]]
    lappend ys [expr {$track_from + round(($target - $track_from) / double($pitch)) * $pitch}]
  }
  for {set i 1} {$i < [llength $ys]} {incr i} {
    lset ys $i [expr {max([lindex $ys $i], [lindex $ys [expr {$i - 1}]] + 2 * $pitch)}]
  }
  lset ys end [expr {min([lindex $ys end], $track_to)}]
  for {set i [expr {[llength $ys] - 2}]} {$i >= 0} {incr i -1} {
    lset ys $i [expr {min([lindex $ys $i], [lindex $ys [expr {$i + 1}]] - 2 * $pitch)}]
  }
  if {[lindex $ys 0] < $track_from} {
    error "pins: [llength $ports] ports do not fit on the $edge edge"
  }

  foreach entry $ports y $ys {
    lassign $entry port layer old width height
    set x [expr {$edge eq "west" ? $width / 2.0 : $die_urx - $width / 2.0}]
    place_pin -pin_name $port -layer $layer -location [list $x [ord::dbu_to_microns $y]] \
      -pin_size [list $width $height]
    incr placed
  }
  puts [format "Pins: %d ports on the %s edge from %.3f to %.3f um" [llength $ports] $edge \
    [ord::dbu_to_microns [lindex $ys 0]] [ord::dbu_to_microns [lindex $ys end]]]
}
puts "Pins: $placed ports placed in the order of $::env(PIN_LEF)"
