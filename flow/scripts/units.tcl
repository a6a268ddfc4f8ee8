# Units of a flat layout

# Give each cell the unit of the nearest register, macro or port it drives
# Gates lose their module names in a flat netlist, so the walk goes back from
# the cells that keep them. Clock-tree and port cells stay with the top level.
proc unit_labels {block} {
  set label {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit]} {
      dict set label [$inst getName] $unit
      lappend frontier $inst
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set unit [dict get $label [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set master [$source getMaster]
          if {[dict exists $label [$source getName]] || [$master isSequential] || [$master isBlock]} {
            continue
          }
          dict set label [$source getName] $unit
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  return $label
}
