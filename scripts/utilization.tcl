# Utilization of a placed or routed layout

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# Check the inputs
foreach name {LAYOUT TARGET BAND OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "environment variable $name is not set"
  }
}
set layout $::env(LAYOUT)
if {![file readable $layout]} {
  stop "missing file $layout"
}

# Read the layout
puts "utilization: reading $layout"
if {[string match *.odb $layout]} {
  if {[catch {read_db $layout} message]} {
    stop "cannot read $layout: $message"
  }
} elseif {[string match *.def $layout] || [string match *.def.gz $layout]} {
  if {![info exists ::env(LEF)] || $::env(LEF) eq ""} {
    stop "a DEF layout needs the LEF files in LEF"
  }
  if {[catch {
    foreach file $::env(LEF) {
      if {![file readable $file]} {
        error "missing file $file"
      }
      read_lef $file
    }
    read_def $layout
  } message]} {
    stop "cannot read $layout: $message"
  }
} else {
  stop "$layout is neither a .odb nor a .def layout"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$layout holds no block"
}

proc um {value} {
  ord::dbu_to_microns $value
}

# Measure the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[um [$die xMax]] - [um [$die xMin]]}]
set die_height [expr {[um [$die yMax]] - [um [$die yMin]]}]
set core_width [expr {[um [$core xMax]] - [um [$core xMin]]}]
set core_height [expr {[um [$core yMax]] - [um [$core yMin]]}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  stop "the core of $layout is empty"
}

# Add up cells, taps and macros; fill and decap cells are left out
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set macros 0
set left_out 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  set name [$master getName]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    incr left_out
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  stop "$layout has no standard cell"
}
if {$unplaced} {
  stop "$unplaced instances of $layout are not placed"
}
set use [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Report
puts [format "die   %.3f x %.3f um, %.1f um2, width to height %.3f" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "core  %.3f x %.3f um, %.1f um2, width to height %.3f" \
  $core_width $core_height $core_area [expr {$core_width / $core_height}]]
puts [format "cells %d (%.1f um2), taps %d (%.1f um2), macros %d (%.1f um2), fill and decap left out %d" \
  $cells $cell_area $taps $tap_area $macros $macro_area $left_out]
set target $::env(TARGET)
set band $::env(BAND)
set passed [expr {abs($use - $target) <= $band}]
set verdict [expr {$passed ? "PASS" : "FAIL"}]
puts [format "%s: utilization %.2f%%, target %g +- %g%%" $verdict $use $target $band]

# Write the results
set file [open $::env(OUT) w]
puts $file "metric,figure,unit,target,status,input,note"
puts $file [format "utilization_pct,%.2f,%%,%g +- %g,%s,%s,cells taps and macros over the core" \
  $use $target $band [expr {$passed ? "pass" : "fail"}] $layout]
puts $file [format "die_size_um,%.3f x %.3f,um,,info,%s,width to height %.3f" \
  $die_width $die_height $layout [expr {$die_width / $die_height}]]
puts $file [format "core_size_um,%.3f x %.3f,um,,info,%s,%.1f um2" \
  $core_width $core_height $layout $core_area]
close $file
puts "wrote $::env(OUT)"
exit [expr {$passed ? 0 : 1}]
