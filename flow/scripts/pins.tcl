# Pin sides

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_urx [ord::dbu_to_microns [$die xMax]]
set die_ury [ord::dbu_to_microns [$die yMax]]

# Find the stretch of the west edge between the history SRAMs
# A pin in front of a macro would have its M4 route blocked by the macro.
set low $core_lly
set high $core_ury
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box xMin]] > $die_urx / 4.0} {
    continue
  }
  set halo [ord::dbu_to_microns [[$inst getHalo] yMax]]
  set bottom [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
  set top [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
  if {$top < $die_ury / 2.0} {
    set low [expr {max($low, $top)}]
  } else {
    set high [expr {min($high, $bottom)}]
  }
}
puts [format "Pins: west edge free from %.3f to %.3f um" $low $high]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# Put the clock at the middle of the west edge
set middle [expr {$die_ury / 2.0}]
set_io_pin_constraint -pin_names [port_names clk] \
  -region [format "left:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]

# Put the input stream, the reset and the scan inputs on the west edge
set_io_pin_constraint -pin_names [port_names {s_axis_* rst_n scan_en scan_in*}] \
  -region [format "left:%.3f-%.3f" $low $high]

# Put the output stream and the scan outputs on the east edge
set_io_pin_constraint -pin_names [port_names {m_axis_* scan_out*}] \
  -region [format "right:%.3f-%.3f" $core_lly $core_ury]
