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

# Write the netlist without the taps, which have no logic
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
