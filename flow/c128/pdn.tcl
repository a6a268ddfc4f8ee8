# Power grid of the 128-context part

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the block's supply pins on M9
# M1 and M2 follow the rows and M5 and M6 keep the platform's straps. M8 and M9
# carry power alone. M8 runs the same way as M6, so a via stack along the two
# would leave M7 shapes far wider than the 640 nm that the rules allow across
# M7. Narrow M7 straps, one pair every 10.8 um, cross both M6 and M8 and join
# them instead. They take about 15% of the M7 tracks, which signals used for
# under 5% at global route.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m8_width 1.6
set m8_pitch [expr {2 * $m6_pitch}]
set m8_offset [expr {$m6_offset + ($m6_width + $m6_spacing) / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(CORE_STRAP_PITCH) \
  -offset $::env(CORE_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts of the upper vias
# The default via arrays of V6 and V7 put their cuts 34 nm apart, under the
# 45 nm that the rules ask, and those of V8 break the spacing that the GDS
# check finds.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross the register files' M4 supply stripes with M5 straps
# The straps cross each macro's 8.36 um width, so their share of M5 follows the
# macro's power per um of width. A 128x64 context file draws 4 mW there, where a
# 64x64 history file draws 3 mW, and its straps are wider so that each rail
# has at least as much M5 per mW. Both grids keep the core grid's offset on the
# lattice that flow/c128/macros.tcl places the macros on.
define_pdn_grid -name context_rf -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY} -grid_over_pg_pins -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid context_rf -layer M5 -width $::env(CONTEXT_STRAP_WIDTH) \
  -spacing [expr {$::env(MACRO_STRAP_PITCH) / 2.0 - $::env(CONTEXT_STRAP_WIDTH)}] \
  -pitch $::env(MACRO_STRAP_PITCH) -offset $::env(CORE_STRAP_OFFSET)
add_pdn_connect -grid context_rf -layers {M4 M5}
add_pdn_connect -grid context_rf -layers {M5 M6}

define_pdn_grid -name history_rf -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY} -grid_over_pg_pins -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid history_rf -layer M5 -width 0.12 -spacing 0.42 -pitch $::env(MACRO_STRAP_PITCH) \
  -offset $::env(CORE_STRAP_OFFSET)
add_pdn_connect -grid history_rf -layers {M4 M5}
add_pdn_connect -grid history_rf -layers {M5 M6}
