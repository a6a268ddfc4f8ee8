# Shared scripts with the register files' views

# Read the 128x64 register file's views where a shared script reads the 256x64 SRAM's
# The report and view scripts of flow/scripts name the macros of 1.0 to 1.3.
# The 128-context part holds its contexts in register files, and runs those
# scripts unchanged through this one.
foreach command {read_liberty read_lef} {
  rename $command kit_$command
  proc $command {args} [format {kit_%s {*}[string map {fakeram_256x64 fakeregfile_128x64} $args]} $command]
}
source $::env(SHARED_SCRIPT)
