# Netlist of a stage's database

read_db $::env(ODB)
write_verilog $::env(NETLIST)
puts "Netlist written to $::env(NETLIST)"
