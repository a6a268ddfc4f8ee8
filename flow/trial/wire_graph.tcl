# A net's wire as elements (segments, vias, patches), for cutting one pin's branch

# Elements of pieces: {seg LAYER X1 Y1 X2 Y2}, {via NAME LAYER X Y OTHER},
# {rect LAYER X Y DX1 DY1 DX2 DY2}; LAYER is the layer that the piece was on
proc wire_elements {pieces} {
  set tech [[ord::get_db] getTech]
  set elements {}
  foreach piece $pieces {
    set items [lassign $piece layer]
    set last {}
    foreach item $items {
      switch -- [lindex $item 0] {
        point {
          lassign $item - x y
          if {$last ne ""} {
            lassign $last lx ly
            if {$lx != $x || $ly != $y} {
              lappend elements [list seg $layer $lx $ly $x $y]
            }
          }
          set last [list $x $y]
        }
        via {
          set via [$tech findVia [lindex $item 1]]
          set bottom [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
          set other [expr {$layer eq $bottom ? $top : $bottom}]
          lappend elements [list via [lindex $item 1] $layer {*}$last $other]
          set layer $other
        }
        rect {
          lappend elements [list rect $layer {*}$last {*}[lrange $item 1 4]]
        }
      }
    }
  }
  return $elements
}

# Pieces of elements, one piece each
proc element_pieces {elements} {
  set pieces {}
  foreach element $elements {
    switch -- [lindex $element 0] {
      seg {
        lassign $element - layer x1 y1 x2 y2
        lappend pieces [list $layer [list point $x1 $y1] [list point $x2 $y2]]
      }
      via {
        lassign $element - name layer x y
        lappend pieces [list $layer [list point $x $y] [list via $name]]
      }
      rect {
        lassign $element - layer x y dx1 dy1 dx2 dy2
        lappend pieces [list $layer [list point $x $y] [list rect $dx1 $dy1 $dx2 $dy2]]
      }
    }
  }
  return $pieces
}

# The places where an element meets others: {LAYER X Y} each
proc element_ends {element} {
  switch -- [lindex $element 0] {
    seg {
      lassign $element - layer x1 y1 x2 y2
      return [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
    }
    via {
      lassign $element - name layer x y other
      return [list [list $layer $x $y] [list $other $x $y]]
    }
    rect {
      lassign $element - layer x y
      return [list [list $layer $x $y]]
    }
  }
}

# Does an element touch a place (on its layer, at an end or along a segment)?
proc element_touches {element place} {
  lassign $place layer px py
  switch -- [lindex $element 0] {
    seg {
      lassign $element - l x1 y1 x2 y2
      return [expr {$l eq $layer && $px >= min($x1, $x2) && $px <= max($x1, $x2) \
        && $py >= min($y1, $y2) && $py <= max($y1, $y2)}]
    }
    via {
      lassign $element - name l x y other
      return [expr {$px == $x && $py == $y && ($l eq $layer || $other eq $layer)}]
    }
    rect {
      lassign $element - l x y
      return [expr {$l eq $layer && $px == $x && $py == $y}]
    }
  }
}

# Shapes of the pins of a net's instances, other than one pin: {LAYER X1 Y1 X2 Y2}
proc pin_shapes {iterm} {
  set shapes {}
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}
proc on_shapes {place shapes} {
  lassign $place layer x y
  foreach shape $shapes {
    lassign $shape l x1 y1 x2 y2
    if {$l eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Shapes of every pin of a net but one ("" for none)
proc net_pin_shapes {net {but ""}} {
  set shapes {}
  foreach other [$net getITerms] {
    if {$other ne $but} {
      lappend shapes {*}[pin_shapes $other]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Cut the branch that serves one pin of a net: the elements that reach the
# pin's own shapes go. With prune, every element that then leads nowhere goes
# too. Returns {kept-pieces removed-elements}.
proc wire_branch {pieces iterm {prune 1}} {
  set net [$iterm getNet]
  set mine [pin_shapes $iterm]
  set others [net_pin_shapes $net $iterm]
  set removed {}
  set kept {}
  foreach element [wire_elements $pieces] {
    set reaches 0
    foreach place [element_ends $element] {
      if {[on_shapes $place $mine] && ![on_shapes $place $others]} {
        set reaches 1
      }
    }
    if {$reaches} {
      lappend removed $element
    } else {
      lappend kept $element
    }
  }
  if {![llength $removed]} {
    error "wire_branch: no wire of [$net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {$prune} {
    lassign [prune_elements $kept $others] kept more
    lappend removed {*}$more
  }
  return [list [element_pieces $kept] $removed]
}

# Take from a net's wire what leads nowhere. Returns {kept-pieces removed}.
proc wire_prune {pieces net} {
  lassign [prune_elements [wire_elements $pieces] [net_pin_shapes $net]] kept removed
  return [list [element_pieces $kept] $removed]
}

# Remove elements with an end that meets nothing, until nothing changes; a
# segment that others meet along its length is cut back to them
proc prune_elements {kept anchors} {
  set removed {}
  set changed 1
  while {$changed} {
    set changed 0
    set next {}
    foreach element $kept {
      set dangling 0
      foreach place [element_ends $element] {
        if {[on_shapes $place $anchors]} {
          continue
        }
        set met 0
        foreach other $kept {
          if {$other ne $element && [element_touches $other $place]} {
            set met 1
            break
          }
        }
        if {!$met} {
          set dangling 1
        }
      }
      if {$dangling && [lindex $element 0] eq "seg"} {
        lassign $element - layer x1 y1 x2 y2
        set stops {}
        foreach other $kept {
          if {$other eq $element} {
            continue
          }
          foreach place [element_ends $other] {
            if {[lindex $place 0] eq $layer && [element_touches $element $place]} {
              lappend stops [lrange $place 1 2]
            }
          }
        }
        foreach place [list [list $layer $x1 $y1] [list $layer $x2 $y2]] {
          if {[on_shapes $place $anchors]} {
            lappend stops [lrange $place 1 2]
          }
        }
        set stops [lsort -unique $stops]
        if {[llength $stops] >= 2} {
          set xs [lmap stop $stops { lindex $stop 0 }]
          set ys [lmap stop $stops { lindex $stop 1 }]
          set shorter [list seg $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
          if {$shorter ne $element} {
            lappend removed [list trimmed {*}$element]
            lappend next $shorter
            set changed 1
          } else {
            lappend next $element
          }
          continue
        }
      }
      if {$dangling} {
        lappend removed $element
        set changed 1
      } else {
        lappend next $element
      }
    }
    set kept $next
  }
  return [list $kept $removed]
}
