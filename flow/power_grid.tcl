source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan/4_taps

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP LATTICE
# Bumps sit at a 50 um pitch, in rows 25 and 75 um from the die's south edge
# and columns from 25 um at its west edge, VDD and VSS in a checkerboard.
# M8 and M9 are meshes of VDD and VSS straps in alternation over the whole
# core. Ten strap pairs fit a bump pitch, and each bump centre falls midway
# between a VSS and a VDD strap, so every pad lands on three straps of its
# own net on each layer.
set bump_pitch 50.0
set bump_first 25.0
set strap_width 1.5
set strap_spacing 1.0
set strap_pitch [expr {2 * ($strap_width + $strap_spacing)}]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Offset from the core's corner to the centre line of the first VSS strap
proc first_strap {origin} {
  global bump_first strap_width strap_spacing strap_pitch
  set centre [expr {$bump_first - ($strap_width + $strap_spacing) / 2 - $origin}]
  return [expr {fmod($centre, $strap_pitch)}]
}

# CORE GRID
# M5 to M9 alternate direction and each pair of layers meets at strap
# crossings only. No via stack runs from M5 to M8 through M6, so M6 keeps
# its tracks between its own sparse straps for the buses over the macros.
# Every M5 strap takes a via stack down to each M2 rail it crosses, which
# closes M3 and M4 tracks, so the M5 pitch is the widest that keeps the rail
# drop small; the derivation is in the specification's power section.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 8.1 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [first_strap $core_y]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [first_strap $core_x]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than pdngen's own keep the V6 and V7 arrays to the
# deck's 45 nm cut spacing and the M8 to M9 arrays clear of its wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# M5 straps cross every macro, land on its M4 supply stripes and meet the
# core grid's M6 straps above it
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $build/floorplan/5_grid.odb
