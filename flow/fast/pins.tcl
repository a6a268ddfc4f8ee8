# Pins of 1.0's abstract

# Read each pin's layer and shape from the committed LEF
# The grade goes into 1.0's slot, so every pin is put where 1.0's abstract has
# it and fixed there, and the pin placer has nothing left to move.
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

# Place and fix every port
set block [ord::get_db_block]
set placed 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $port]} {
    error "pins: $port is not in $lef_file"
  }
  lassign [dict get $pins $port] layer x1 y1 x2 y2
  place_pin -pin_name $port -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr placed
}
puts "Pins: $placed ports placed from $::env(PIN_LEF)"
