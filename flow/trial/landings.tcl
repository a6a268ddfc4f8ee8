# Landings for every free spare pin, and the tie of each group as a star
#
# Each tied input and each unconnected output of a spare cell gets one V1 cut
# and an M2 landing that reaches an M3 track, where a V2 cut can stand. The tie
# cell's output and each tied input reach the group's tie trunks on M4 through
# the landing's own V2 cut and an M3 piece, so that one input is freed by taking
# away its V2 cut and M3 piece alone. Each outgoing output gets a one-pin net
# named after its cell. A pin whose own shapes include an M2 bar (the scan
# flops' D) has its V1 cut inside the cell: the bar is its landing, and the V2
# site lies on it. Up to three trunks, joined by a spine on M3 where there are
# more than one, make the tie a tree, each trunk ending at its outermost cuts.
# Every piece is placed where the router's rule check finds no fault of the
# piece's net in the area around it, or, with LANDING_RIP, where its only
# faults are with signal nets that are not clocks: those nets lose their wires
# and the router wires them again once every group is landed. The router may
# move a tie's or a landing's wires to make way; such groups are landed again
# and the router runs again, up to three passes, and a landing that is still
# moved fails the run. The landings are written outside any incremental
# session of the router, so that it holds them as they are.
#
# Inputs (environment): ODB_IN, ODB_OUT, DEF_OUT (all three unset where the
# script runs on the design that a flow step has loaded), REPORT; LANDINGS, the file
# that lists every landing for the later change; SPARE_PATTERN, the spares'
# names; WORK, a folder for the rule checks' reports; LANDING_RIP, 1 to let a
# landing push signal nets aside, 0 to place pieces only where nothing is in
# the way; LANDING_ALLOW_MISSING, 1 to write the layout with the pins that
# found no place listed in the report (0 fails the run on them);
# LANDING_GROUPS, if set, the groups to land (for a quick try);
# LANDING_KEEP_SITE, 1 to leave each output's V2 cut and M3 piece on its site;
# LANDINGS_IN, an earlier run's landings, whose groups that are not landed
# again are copied to LANDINGS.

source [file join [file dirname [info script]] wire_edit.tcl]

if {[info exists ::env(ODB_IN)]} {
  read_db $::env(ODB_IN)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach name {M1 M2 M3 M4} {
  set layer($name) [$tech findLayer $name]
}
set via12 [$tech findVia VIA12]
set via23 [$tech findVia VIA23]
set via34 [$tech findVia VIA34]

# Tracks of M2 (rows of six), M3 and M4
proc track_list {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$direction eq "x"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}
set m2_tracks [track_list $layer(M2) y]
set m3_tracks [track_list $layer(M3) x]
set m4_tracks [track_list $layer(M4) y]
set m3_origin [lindex $m3_tracks 0]
set m3_pitch [expr {[lindex $m3_tracks 1] - $m3_origin}]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
puts "LANDING M3 tracks from $m3_origin every $m3_pitch, M4 from $m4_origin every $m4_pitch"

# Rails sit on the M2 tracks at the rows' edges: those are not landing tracks.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc m2_tracks_in {low high} {
  global m2_tracks row_height
  set found {}
  foreach y $m2_tracks {
    if {$y >= $low && $y <= $high && $y % $row_height != 0} {
      lappend found $y
    }
  }
  return $found
}

# Violations that the router's rule check finds in a box, one line each
set check_count 0
proc violations {box} {
  global check_count
  incr check_count
  set file [file join $::env(WORK) check.rpt]
  drt::check_drc -output_file $file -box $box
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach {all type srcs area} [regexp -all -inline -line \
      {violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)} $text] {
    lappend found [list [string trim $type] [lsort [string trim $srcs]] [string trim $area]]
  }
  return $found
}

# Nets that a landing may push aside: signal nets of the design that are not
# clocks, spares or held
proc may_rip {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [string match spare_* $name]} {
    return 0
  }
  if {[$net getSigType] ne "SIGNAL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Write pieces to a net and judge them in a box: "clean", or the nets that
# would have to be routed again, or "blocked"; the old pieces stay written
set baseline {}
proc try_wire {net old_pieces new_pieces box} {
  global baseline
  if {![dict exists $baseline $box]} {
    # The faults in the area without the net's wire: any fault of the net is new
    wire_clear $net
    dict set baseline $box [violations $box]
    wire_write $net $old_pieces
  }
  set before [dict get $baseline $box]
  wire_write $net $new_pieces
  set after [violations $box]
  wire_write $net $old_pieces
  set rip {}
  foreach violation $after {
    if {[lsearch -exact $before $violation] >= 0} {
      continue
    }
    set others {}
    foreach src [lindex $violation 1] {
      if {![string match net:* $src]} {
        return blocked
      }
      set name [string range $src 4 end]
      if {$name eq [$net getName]} {
        continue
      }
      if {![may_rip $name]} {
        return blocked
      }
      lappend others $name
    }
    if {![llength $others]} {
      return blocked
    }
    lappend rip {*}$others
  }
  if {![llength $rip]} {
    return clean
  }
  return [lsort -unique $rip]
}

# Take away the wires of nets that a landing pushes aside; the router wires
# them again at the end
set ripped {}
proc rip_nets {names} {
  global ripped baseline
  set baseline {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    wire_clear $net
    dict set ripped $name 1
  }
}

# Choose the first clean candidate, else the one that pushes the fewest nets
# aside; a candidate is {pieces box ...}. Returns its index or -1.
proc choose {net old_pieces candidates} {
  global baseline
  set baseline {}
  set best -1
  set best_rip {}
  set index 0
  foreach candidate $candidates {
    lassign $candidate pieces box
    set result [try_wire $net $old_pieces $pieces $box]
    if {$result eq "clean"} {
      return $index
    }
    if {$::env(LANDING_RIP) && $result ne "blocked" && ($best < 0 || [llength $result] < [llength $best_rip])} {
      set best $index
      set best_rip $result
    }
    incr index
  }
  if {$best >= 0} {
    rip_nets $best_rip
    lassign [lindex $candidates $best] pieces box
    if {[try_wire $net $old_pieces $pieces $box] ne "clean"} {
      return -1
    }
  }
  return $best
}

# Vertical strips of a pin's M1 shapes, placed
proc pin_strips {iterm} {
  set inst [$iterm getInst]
  set strips {}
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    if {[$layer getName] ne "M1"} {
      continue
    }
    set x1 [$box xMin]; set x2 [$box xMax]; set y1 [$box yMin]; set y2 [$box yMax]
    if {$x2 - $x1 == 18 && $y2 - $y1 >= 22} {
      lappend strips [list [expr {($x1 + $x2) / 2}] $y1 $y2]
    }
  }
  return $strips
}

# Candidate landings of a pin: the V1 cut on a strip and an M2 track, and the
# V2 site on an M3 track at least one track away, nearest first
proc landing_candidates {iterm} {
  global m3_origin m3_pitch
  set candidates {}
  # A pin with its own M2 bar is its landing: the V2 site lies on the bar
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    if {[$layer getName] eq "M2"} {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set first [expr {$m3_origin + (([$box xMin] + 14 - $m3_origin + $m3_pitch - 1) / $m3_pitch) * $m3_pitch}]
      for {set site $first} {$site + 14 <= [$box xMax]} {incr site $m3_pitch} {
        lappend candidates [list 0 - $y $site]
      }
    }
  }
  if {[llength $candidates]} {
    return [lmap candidate $candidates { lrange $candidate 1 end }]
  }
  foreach strip [pin_strips $iterm] {
    lassign $strip x y1 y2
    foreach y [m2_tracks_in [expr {$y1 + 11}] [expr {$y2 - 11}]] {
      set base [expr {$m3_origin + (($x - $m3_origin) / $m3_pitch) * $m3_pitch}]
      foreach step {-4 -3 -2 -1 0 1 2 3 4 5} {
        set site [expr {$base + $step * $m3_pitch}]
        set dx [expr {abs($site - $x)}]
        if {$dx < 18 || $dx > 144} {
          continue
        }
        lappend candidates [list $dx $x $y $site]
      }
    }
  }
  return [lmap candidate [lsort -integer -index 0 $candidates] { lrange $candidate 1 end }]
}

# Pieces of wire, as lists for wire_edit.tcl
proc landing_piece {x y site} {
  if {$x eq "-"} {
    return {}
  }
  list M1 [list point $x $y] [list via VIA12] [list point $site $y]
}
proc landing_length {x site} {
  expr {$x eq "-" ? 0 : abs($site - $x) + 28}
}
# Pieces without the empty ones
proc pieces_of {args} {
  lsearch -all -inline -not -exact $args {}
}

# M2 that a group's landings of one net hold, as {x1 x2 y}: a new landing
# keeps clear of them, so that two pins of one net never meet on M2 and the
# tie stays a star
set m2_taken {}
proc landing_span {x y site} {
  if {$x eq "-"} {
    return [list [expr {$site - 14}] [expr {$site + 14}] $y]
  }
  list [expr {min($x, $site) - 14}] [expr {max($x, $site) + 14}] $y
}
proc m2_clear {net span} {
  global m2_taken
  lassign $span x1 x2 y
  if {![dict exists $m2_taken $net]} {
    return 1
  }
  foreach other [dict get $m2_taken $net] {
    lassign $other o1 o2 oy
    if {$oy == $y && $x1 < $o2 + 32 && $x2 > $o1 - 32} {
      return 0
    }
  }
  return 1
}
proc m2_take {net span} {
  global m2_taken
  dict lappend m2_taken $net $span
}
proc m2_bars {iterm} {
  set bars {}
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    if {[$layer getName] eq "M2"} {
      lappend bars [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $bars
}
proc stub_piece {site y trunk} {
  list M2 [list point $site $y] [list via VIA23] [list point $site $trunk] [list via VIA34]
}
proc trunk_piece {x1 x2 y} {
  list M4 [list point $x1 $y] [list point $x2 $y]
}
# The trunks as far as their cuts reach: a trunk ends at its outermost cuts
proc trunk_pieces_of {cuts} {
  set pieces {}
  dict for {y xs} $cuts {
    if {[llength $xs] > 1} {
      lappend pieces [trunk_piece [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $y]
    }
  }
  return $pieces
}

set report [open $::env(REPORT) w]

# The groups, and a one-pin net on each unconnected output, made before the
# router's incremental session starts so that it keeps their wires
set groups {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PATTERN) [$inst getName]]} {
    dict lappend groups [lindex [split [$inst getName] _] 1] $inst
  }
}
set outputs {}
set landing_only {}
foreach group [lsort -integer [dict keys $groups]] {
  foreach inst [dict get $groups $group] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      # An output landed by an earlier run keeps its one-pin net
      set name "[$inst getName]_[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        if {[$net getName] eq $name && [llength [$net getITerms]] == 1} {
          dict lappend outputs $group $iterm
        }
        continue
      }
      set net [odb::dbNet_create $block $name]
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $touch
      dict lappend outputs $group $iterm
    }
  }
}
set chosen_groups [lsort -integer [dict keys $groups]]
if {[info exists ::env(LANDING_GROUPS)] && $::env(LANDING_GROUPS) ne ""} {
  # Some groups only, for a quick try of the script
  set chosen_groups $::env(LANDING_GROUPS)
}
# Land one group: its tie's wires go, and every free pin gets its landing
proc land_group {group {leading {}}} {
  global block groups outputs m4_tracks m4_pitch m3_origin m3_pitch report entries \
    made_of missing_of lengths_of landing_only m2_taken
  dict set entries $group {}
  dict set made_of $group 0
  dict set missing_of $group {}
  dict set lengths_of $group {}
  set insts [dict get $groups $group]
  set tie_net [$block findNet "spare_${group}_tie"]
  if {$tie_net eq "NULL"} {
    error "landings: group $group has no tie net"
  }
  set x_low ""; set x_high ""; set y_low ""; set y_high ""
  foreach inst $insts {
    set box [$inst getBBox]
    foreach {var value fn} [list x_low [$box xMin] min x_high [$box xMax] max y_low [$box yMin] min y_high [$box yMax] max] {
      if {[set $var] eq ""} { set $var $value } else { set $var [expr "${fn}([set $var], $value)"] }
    }
  }

  # The tie's wires go; its pins are the tied inputs and the tie cell's output
  $tie_net setDoNotTouch 0
  wire_clear $tie_net
  set tied [$tie_net getITerms]

  # Up to three trunks on M4 inside the group, two tracks apart, over its width
  set trunk_low [expr {$x_low - 60}]
  set trunk_high [expr {$x_high + 60}]
  set middle [expr {($y_low + $y_high) / 2}]
  set tracks {}
  foreach y $m4_tracks {
    if {$y > $y_low + 30 && $y < $y_high - 30} {
      lappend tracks [list [expr {abs($y - $middle)}] $y]
    }
  }
  set trunks {}
  set tie_pieces {}
  set tracks [lmap entry [lsort -integer -index 0 $tracks] { lindex $entry 1 }]
  while {[llength $trunks] < 3} {
    set candidates {}
    set ys {}
    foreach y $tracks {
      set clash 0
      foreach other $trunks {
        if {abs($other - $y) < 2 * $m4_pitch} {
          set clash 1
        }
      }
      if {!$clash} {
        lappend candidates [list [concat $tie_pieces [list [trunk_piece $trunk_low $trunk_high $y]]] \
          [list $trunk_low [expr {$y - 200}] $trunk_high [expr {$y + 200}]]]
        lappend ys $y
      }
    }
    set index [expr {[llength $candidates] ? [choose $tie_net $tie_pieces $candidates] : -1}]
    if {$index < 0} {
      if {![llength $trunks]} {
        error "landings: group $group has no free track for a trunk"
      }
      break
    }
    lappend trunks [lindex $ys $index]
    set tie_pieces [lindex $candidates $index 0]
    wire_write $tie_net $tie_pieces
  }
  set trunks [lsort -integer $trunks]

  # A spine on M3 joins the trunks, near one end of the group
  set spine_x ""
  if {[llength $trunks] > 1} {
  set spine_low [expr {[lindex $trunks 0] - 60}]
  set spine_high [expr {[lindex $trunks end] + 60}]
  set candidates {}
  set xs {}
  set first [expr {$m3_origin + (($trunk_low + 60 - $m3_origin) / $m3_pitch + 1) * $m3_pitch}]
  set last [expr {$m3_origin + (($trunk_high - 60 - $m3_origin) / $m3_pitch) * $m3_pitch}]
  for {set step 0} {$step < 12} {incr step} {
    foreach x [list [expr {$last - $step * $m3_pitch}] [expr {$first + $step * $m3_pitch}]] {
      set spine [list [list M3 [list point $x [lindex $trunks 0]] [list point $x [lindex $trunks end]]]]
      foreach y $trunks {
        lappend spine [list M3 [list point $x $y] [list via VIA34]]
      }
      lappend candidates [list [concat $tie_pieces $spine] \
        [list [expr {$x - 300}] [expr {$spine_low - 300}] [expr {$x + 300}] [expr {$spine_high + 300}]]]
      lappend xs $x
    }
  }
  set index [choose $tie_net $tie_pieces $candidates]
  if {$index < 0} {
    error "landings: group $group has no place for the spine of its trunks"
  }
  set spine_x [lindex $xs $index]
  set tie_pieces [lindex $candidates $index 0]
  wire_write $tie_net $tie_pieces
  }
  puts "LANDING group $group trunks at $trunks, spine at $spine_x, x [ord::dbu_to_microns $x_low] to [ord::dbu_to_microns $x_high] um"

  # Spans of M3 tracks already given to landings' V2 sites and M3 pieces:
  # no other M3 piece may overlap them
  set sites {}
  # V3 cuts on each trunk
  set cuts {}
  if {$spine_x ne ""} {
    dict set sites $spine_x [list [list $spine_low $spine_high]]
    foreach y $trunks {
      dict lappend cuts $y $spine_x
    }
  }
  # From here each try holds the trunks to the cuts so far, so that the rule
  # check sees their line ends where they will be
  set base {}
  foreach piece $tie_pieces {
    if {[lindex $piece 0] ne "M4"} {
      lappend base $piece
    }
  }
  set stubs {}
  set tie_pieces [concat $base [trunk_pieces_of $cuts]]
  wire_write $tie_net $tie_pieces

  # The tie's pins: each with its landing, V2 cut and M3 piece to a trunk
  foreach iterm $tied {
    foreach bar [m2_bars $iterm] {
      m2_take [$tie_net getName] $bar
    }
  }
  # The pins named in leading go first, then those with the fewest places
  set tied [lmap entry [lsort -integer -index 0 [lmap iterm $tied {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    list [expr {$name in $leading ? -1 : [llength [landing_candidates $iterm]]}] $iterm
  }]] { lindex $entry 1 }]
  foreach iterm $tied {
    set inst [$iterm getInst]
    set kind [expr {[$iterm isOutputSignal] ? "tie" : "input"}]
    set candidates {}
    foreach candidate [landing_candidates $iterm] {
      lassign $candidate x y site
      if {$x ne "-" && ![m2_clear [$tie_net getName] [landing_span $x $y $site]]} {
        continue
      }
      foreach trunk $trunks {
        # No other landing's V2 site under the M3 piece, no V3 cut too near
        set low [expr {min($y, $trunk) - 60}]
        set high [expr {max($y, $trunk) + 60}]
        set blocked 0
        if {[dict exists $sites $site]} {
          foreach span [dict get $sites $site] {
            lassign $span other_low other_high
            if {$low <= $other_high && $high >= $other_low} {
              set blocked 1
            }
          }
        }
        if {[dict exists $cuts $trunk]} {
          foreach other [dict get $cuts $trunk] {
            if {abs($other - $site) < 72} {
              set blocked 1
            }
          }
        }
        if {$blocked} {
          continue
        }
        set left [expr {$x eq "-" ? $site : min($x, $site)}]
        set right [expr {$x eq "-" ? $site : max($x, $site)}]
        set new_cuts $cuts
        dict lappend new_cuts $trunk $site
        set new_stubs [concat $stubs [pieces_of [landing_piece $x $y $site] [stub_piece $site $y $trunk]]]
        lappend candidates [list [concat $base $new_stubs [trunk_pieces_of $new_cuts]] \
          [list [expr {$left - 300}] [expr {$low - 300}] [expr {$right + 300}] [expr {$high + 300}]] \
          $x $y $site $trunk $low $high]
      }
    }
    set index [choose $tie_net $tie_pieces $candidates]
    if {$index >= 0} {
      lassign [lindex $candidates $index] pieces box x y site trunk low high
      set tie_pieces $pieces
      lappend stubs {*}[pieces_of [landing_piece $x $y $site] [stub_piece $site $y $trunk]]
      wire_write $tie_net $tie_pieces
      if {$x ne "-"} {
        m2_take [$tie_net getName] [landing_span $x $y $site]
      }
      dict lappend entries $group "$group [$tie_net getName] [$inst getName] [[$iterm getMTerm] getName] $kind $x $y $site $trunk"
      dict lappend sites $site [list $low $high]
      dict lappend cuts $trunk $site
      if {$x ne "-"} { dict lappend lengths_of $group [landing_length $x $site] }
      dict incr made_of $group
    } else {
      dict lappend missing_of $group "[$inst getName]/[[$iterm getMTerm] getName] $kind"
    }
  }
  # Then the outputs; the V2 site is tried with a V2 cut and a short M3
  # piece, then left free
  foreach iterm [expr {[dict exists $outputs $group] ? [dict get $outputs $group] : {}}] {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set candidates {}
    foreach candidate [landing_candidates $iterm] {
      lassign $candidate x y site
      set left [expr {$x eq "-" ? $site : min($x, $site)}]
      set right [expr {$x eq "-" ? $site : max($x, $site)}]
      lappend candidates [list [pieces_of [landing_piece $x $y $site] \
          [list M2 [list point $site $y] [list via VIA23] [list point $site [expr {$y + 40}]]]] \
        [list [expr {$left - 300}] [expr {$y - 300}] [expr {$right + 300}] [expr {$y + 300}]] \
        $x $y $site]
    }
    set index [choose $net {} $candidates]
    if {$index >= 0} {
      lassign [lindex $candidates $index] pieces box x y site
      # The V2 cut and M3 piece of the try stay while the router wires the
      # nets that were pushed aside, so that none takes the site; they go after
      wire_write $net $pieces
      # Without the try's V2 cut the landing keeps the M2 that its pad had,
      # so that its line end stays where the rule check saw it
      set reach [expr {$x eq "-" ? $site : ($site > $x ? $site + 5 : $site - 5)}]
      dict set landing_only [$net getName] [expr {$x eq "-" ? {} : [list [landing_piece $x $y $reach]]}]
      dict lappend entries $group "$group [$net getName] [$inst getName] [[$iterm getMTerm] getName] output $x $y $site -"
      dict lappend sites $site [list [expr {$y - 60}] [expr {$y + 60}]]
      if {$x ne "-"} { dict lappend lengths_of $group [landing_length $x $site] }
      dict incr made_of $group
    } else {
      dict lappend missing_of $group "[$inst getName]/[[$iterm getMTerm] getName] output"
    }
    $net setDoNotTouch 1
  }

  # Each trunk ends at its outermost cuts, and a trunk that no stub reached
  # goes with its cut on the spine, so that no wire of the tie ends in the open
  set used {}
  dict for {y xs} $cuts {
    if {[llength $xs] > 1} {
      dict set used $y [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
  }
  set used_ys [lsort -integer [dict keys $used]]
  # The trunks end at their outermost cuts; a trunk that no stub reached goes
  set candidates {}
  foreach reach {0} {
    set trimmed {}
    foreach piece $tie_pieces {
      set first [lindex $piece 1]
      if {[lindex $piece 0] eq "M4" && [lindex $piece 2 0] eq "point"} {
        set y [lindex $first 2]
        if {[dict exists $used $y]} {
          lassign [dict get $used $y] low high
          lappend trimmed [trunk_piece [expr {$low - $reach}] [expr {$high + $reach}] $y]
        }
        continue
      }
      if {[lindex $piece 0] eq "M3" && [lindex $first 1] == $spine_x && [lindex $piece 2 0] eq "point"} {
        if {[llength $used_ys] > 1} {
          lappend trimmed [list M3 [list point $spine_x [lindex $used_ys 0]] [list point $spine_x [lindex $used_ys end]]]
        }
        continue
      }
      if {[lindex $piece 0] eq "M3" && [lindex $first 1] == $spine_x && [lindex $piece 2] eq {via VIA34}} {
        if {[llength $used_ys] > 1 && [dict exists $used [lindex $first 2]]} {
          lappend trimmed $piece
        }
        continue
      }
      lappend trimmed $piece
    }
    set box [list [expr {$trunk_low - 300}] [expr {$y_low - 300}] [expr {$trunk_high + 300}] [expr {$y_high + 300}]]
    lappend candidates [list $trimmed $box]
  }
  set index [choose $tie_net $tie_pieces $candidates]
  if {$index < 0} {
    error "landings: group $group: the trimmed trunks break a rule"
  }
  set trimmed [lindex $candidates $index 0]
  set tie_pieces $trimmed
  wire_write $tie_net $tie_pieces
  $tie_net setDoNotTouch 1
}

set entries {}
set made_of {}
set missing_of {}
set lengths_of {}
# Clear a group's landings before it is landed again
proc clear_group {group} {
  global outputs landing_only m2_taken
  foreach iterm [expr {[dict exists $outputs $group] ? [dict get $outputs $group] : {}}] {
    set net [$iterm getNet]
    $net setDoNotTouch 0
    wire_clear $net
    dict unset landing_only [$net getName]
  }
  dict unset m2_taken "spare_${group}_tie"
}

# Land each group, and once more with its missing pins first
# A pin can find every place taken by the landings of its neighbours, which
# then have places to spare.
foreach group $chosen_groups {
  land_group $group
  set leading [lmap entry [dict get $missing_of $group] { lindex $entry 0 }]
  if {[llength $leading]} {
    puts "LANDING group $group landed again with [join $leading {, }] first"
    clear_group $group
    land_group $group $leading
  }
}

# Wire again the nets that the landings pushed aside. The router may move a
# tie's or a landing's wires to make way; those groups are landed again, with
# the nets routed so far, up to three passes.
for {set pass 1} {$pass <= 3} {incr pass} {
  puts "LANDING pass $pass: nets routed again [dict size $ripped]"
  puts $report "pass $pass: nets routed again [dict size $ripped]: [lsort [dict keys $ripped]]"
  set written {}
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      dict set written [$net getName] [wire_read $net]
    }
  }
  if {[dict size $ripped]} {
    detailed_route -droute_end_iter 64 -verbose 1
  }
  set ripped {}
  set redo {}
  dict for {name pieces} $written {
    if {[wire_read [$block findNet $name]] ne $pieces} {
      puts $report "pass $pass: moved by the router: $name"
      dict set redo [lindex [split $name _] 1] 1
    }
  }
  set moved [dict size $redo]
  puts "LANDING pass $pass: groups whose landings the router moved $moved"
  if {!$moved || $pass == 3} {
    break
  }
  foreach group [lsort -integer [dict keys $redo]] {
    clear_group $group
    land_group $group
  }
}
set handle [open $::env(LANDINGS) w]
puts $handle "# group net inst pin kind x y site trunk (kind: input, output, tie); generated by flow/trial/landings.tcl"
# Keep an earlier run's landings of the groups that are not landed again
if {[info exists ::env(LANDINGS_IN)] && $::env(LANDINGS_IN) ne ""} {
  set earlier [open $::env(LANDINGS_IN)]
  while {[gets $earlier line] >= 0} {
    if {![string match #* $line] && [lindex $line 0] ni $chosen_groups} {
      puts $handle $line
    }
  }
  close $earlier
}
set made 0
set missing 0
set landing_lengths {}
foreach group $chosen_groups {
  foreach line [dict get $entries $group] {
    puts $handle $line
  }
  incr made [dict get $made_of $group]
  foreach pin [dict get $missing_of $group] {
    puts $report "missing $group $pin"
    incr missing
  }
  lappend landing_lengths {*}[dict get $lengths_of $group]
}
close $handle
# Outputs keep the try's V2 cut and M3 piece where the router runs over the
# whole design later, so that no other net takes their sites
if {[info exists ::env(LANDING_KEEP_SITE)] && $::env(LANDING_KEEP_SITE)} {
  set landing_only {}
}
dict for {name pieces} $landing_only {
  set net [$block findNet $name]
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  wire_write $net $pieces
  $net setDoNotTouch $touch
}

set shortest [tcl::mathfunc::min {*}$landing_lengths]
set longest [tcl::mathfunc::max {*}$landing_lengths]
puts $report "landings $made, missing $missing, M2 length $shortest to $longest nm, rule checks $check_count"
close $report
puts "LANDING landings $made, missing $missing, M2 length $shortest to $longest nm, rule checks $check_count"

# The whole layout's rule check
set file [file join $::env(WORK) final_check.rpt]
drt::check_drc -output_file $file
set handle [open $file]
set total [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "LANDING rule check violations $total"

if {[info exists ::env(ODB_OUT)]} {
  write_db $::env(ODB_OUT)
  write_def $::env(DEF_OUT)
}
if {($missing > 0 && !$::env(LANDING_ALLOW_MISSING)) || $total > 0 || $moved > 0} {
  puts "LANDING result incomplete"
  if {![info exists ::env(ODB_OUT)]} {
    error "landings: incomplete, see $::env(REPORT)"
  }
  exit 1
}
puts "LANDING result complete"
