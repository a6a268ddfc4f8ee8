# Global-route congestion of a final placement

read_db $::env(ODB)
set block [ord::get_db_block]

# Take the detailed wires out, in this session only
# The global router skips a net that has wires, so every signal net is routed
# again from its pins, with the flow's layers and adjustments.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "congestion: wires of $removed nets taken out"

# Route globally as the flow does
source [file dirname [info script]]/fastroute.tcl
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORT) -verbose
puts "congestion: markers of overflowed edges written to $::env(REPORT)"
