# SRAM clocks off the tree

# Find the nets of the clock ports
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}

# Take the SRAM clock pins off these nets
# The tree builder would put the SRAMs on a tree of their own and clock them
# well ahead of their registers. cts_repair.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend ::sram_clock_pins $iterm
    }
  }
}
if {![llength $::sram_clock_pins]} {
  error "cts: no SRAM clock pin on the clock nets"
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
puts "CTS: [llength $::sram_clock_pins] SRAM clock pins taken off the clock"
