# Synthesis of the 128-context part

# Read the register file's views in place of the context SRAM's
# The derivative holds its contexts in 128x64 register files, and every other
# step of the shared script applies to it unchanged.
foreach command {read_liberty read_lef} {
  rename $command kit_$command
  proc $command {args} [format {kit_%s {*}[string map {fakeram_256x64 fakeregfile_128x64} $args]} $command]
}
source [file join [file dirname [info script]] synth.tcl]
