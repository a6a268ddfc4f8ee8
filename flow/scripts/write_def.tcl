# Database to DEF

read_db $::env(ODB)
write_def $::env(DEF)
puts "Wrote $::env(DEF)"
