# SRAM clock gates off the clock

# Find the gates that drive a macro clock pin
set block [ord::get_db_block]
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend ::sram_gates $inst
      break
    }
  }
}
if {[llength $::sram_gates] != 7} {
  error "cts: [llength $::sram_gates] SRAM clock gates found, 7 expected"
}

# Take their clock pins off the clock
# The tree builder would give each gate a branch of its own and clock the
# macros well ahead of their registers. The repair after the tree hangs them on
# leaf nets.
foreach gate $::sram_gates {
  [$gate findITerm CLK] disconnect
}
puts "CTS: [llength $::sram_gates] SRAM clock gates taken off the clock"
