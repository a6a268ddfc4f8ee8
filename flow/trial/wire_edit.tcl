# Wires as lists of pieces, for scripts that edit a routed design
#
# A piece is a layer followed by items: {point X Y}, {via NAME} (a library
# via; later points lie on its other layer) and {rect X1 Y1 X2 Y2} (a patch
# relative to the last point). Coordinates are in database units.

# Write a net's wire from pieces, in place of any wire that it has; the type
# is ROUTED, or FIXED for wires that the router is to keep as they are
proc wire_write {net pieces {type ROUTED}} {
  set tech [[ord::get_db] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![llength $pieces]} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach piece $pieces {
    set items [lassign $piece layer_name]
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "wire_edit: no layer $layer_name"
    }
    $encoder newPath $layer $type
    foreach item $items {
      switch -- [lindex $item 0] {
        point {
          $encoder addPoint [lindex $item 1] [lindex $item 2]
        }
        via {
          set via [$tech findVia [lindex $item 1]]
          if {$via eq "NULL"} {
            error "wire_edit: no via [lindex $item 1]"
          }
          $encoder addTechVia $via
        }
        rect {
          $encoder addRect {*}[lrange $item 1 4]
        }
        default {
          error "wire_edit: unknown item $item"
        }
      }
    }
  }
  $encoder end
}

proc wire_clear {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Read a net's wire into pieces; each path or junction starts a piece
# A junction's branch starts at the point where it leaves, on its layer.
proc wire_read {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set piece {}
  set last {}
  set points {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_SHORT \
        || $op == $::odb::dbWireDecoder_JUNCTION} {
      if {[llength $piece] > 1} {
        lappend pieces $piece
      }
      set piece [list [[$decoder getLayer] getName]]
      if {$op == $::odb::dbWireDecoder_JUNCTION} {
        set id [$decoder getJunctionValue]
        if {![dict exists $points $id]} {
          error "wire_edit: [$net getName] has a junction at an unknown point $id"
        }
        lappend piece [concat point [dict get $points $id]]
      }
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points [$decoder getJunctionId] $point
      lappend piece [concat point $point]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      dict set points [$decoder getJunctionId] [lrange [lindex [lsearch -all -inline -index 0 $piece point] end] 1 2]
      lappend piece [list via [[$decoder getTechVia] getName]]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      error "wire_edit: [$net getName] has a design via [[$decoder getVia] getName]"
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend piece [concat rect [$decoder getRect]]
    } elseif {$op == $::odb::dbWireDecoder_ITERM || $op == $::odb::dbWireDecoder_BTERM \
        || $op == $::odb::dbWireDecoder_RULE} {
      continue
    } else {
      error "wire_edit: [$net getName] has a wire item that is not read ($op)"
    }
  }
  if {[llength $piece] > 1} {
    lappend pieces $piece
  }
  return $pieces
}
