# Placement checks

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# Read the slow corner and the placed design
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ODB)
set block [ord::get_db_block]

# Read the constraints, which must all find their objects
with_output_to_variable messages { read_sdc $::env(SDC) }
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "$::env(SDC): $line"
  }
}

# Find unconstrained endpoints and other gaps in the constraints
# Under scan shift OpenSTA passes no clock through a gate whose test enable is
# held at 1, so only the functional constraints are held to this.
if {$::env(MODE) eq "func"} {
  with_output_to_variable gaps { check_setup -verbose }
  foreach line [split $gaps "\n"] {
    if {[regexp {^Warning|^Error} $line]} {
      fail "$::env(SDC): $line"
    }
  }
}

# Check the macros: fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$obox xMax] && [$box xMax] > [$obox xMin] && [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Check the standard cells' placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Check that every supply pin is on its net and every supply net is connected
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  puts "Placement checks ($::env(MODE)): $failures failed"
  exit 1
}
puts "Placement checks ($::env(MODE)): all passed"
