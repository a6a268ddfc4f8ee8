# Placed netlist for the equivalence check

read_db $::env(ODB)
set block [ord::get_db_block]

# Drop the scan outputs
# The reference leaves them out too, because the RTL ties them low while the
# stitched chains drive them here.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "equiv: $removed scan outputs removed"

# Give spare flops that an ECO put to use the names of their RTL registers
# The layout keeps the spare names, which the checker cannot pair with the
# reference in its search budget. Each line of the map is: instance new_name.
if {[info exists ::env(REGISTER_MAP)] && $::env(REGISTER_MAP) ne ""} {
  set handle [open $::env(REGISTER_MAP)]
  set renamed 0
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line old new
    set inst [$block findInst $old]
    if {$inst eq "NULL"} {
      error "equiv: no instance $old to rename"
    }
    if {![[$inst getMaster] isSequential]} {
      error "equiv: $old is not a register"
    }
    $inst rename $new
    incr renamed
  }
  close $handle
  if {$renamed == 0} {
    error "equiv: no register named in $::env(REGISTER_MAP)"
  }
  puts "equiv: $renamed registers renamed from $::env(REGISTER_MAP)"
}

# Write the netlist without the taps, which have no logic
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
