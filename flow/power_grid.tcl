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

# CHANNEL STRAPS
# Rails in a channel between two macro walls are cut at both halos, so only
# the M5 straps inside the channel feed them, and at 8.1 um a rail can run
# about 8 um from its only strap. A strap pair is added just inside each
# halo, on the 2.7 um lattice of the core straps. On R2's final layout in
# parallel MBIST at 1.25 times the measured power, the worst channel fell
# from 3.34% to 1.42% (VDD) and from 3.36% to 1.45% (VSS) for 1,815 more M2
# to M5 stacks, and the worst point moved to the table (2.92%, 2.85%). An M5
# pitch of 5.4 um everywhere reads 2.33% and adds 7,153 stacks.
set halo 2.16
set lattice 2.7
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $edge}]
  }
}

# Gaps between neighbouring macros
set walls {}
foreach west $macro_boxes {
  lassign $west - west_low west_right west_high
  foreach east $macro_boxes {
    lassign $east east_left east_low - east_high
    set low [expr {max($west_low, $east_low)}]
    set high [expr {min($west_high, $east_high)}]
    if {$east_left - $west_right <= 2 * $halo || $high <= $low} {
      continue
    }
    set between 0
    foreach box $macro_boxes {
      if {[lindex $box 0] >= $west_right && [lindex $box 2] <= $east_left} {
        set between 1
      }
    }
    if {!$between} {
      dict lappend walls [list $west_right $east_left] $low $high
    }
  }
}

# Only channels walled over more than half the core's height are strapped.
# The gaps beside the payload macros are cut only below 49 um and read at
# most 2.60% (VDD, MBIST), and straps there run the full height and would
# add 1,089 stacks without changing the worst drop.
set core_height [ord::dbu_to_microns [$core dy]]
set pair_west [expr {0.3 - 0.12 / 2}]                 ;# VSS strap edge at lattice position 0
set pair_east [expr {$pair_west + 0.12 + 0.072 + 0.12}]  ;# VDD strap edge
dict for {channel edges} $walls {
  if {[tcl::mathfunc::max {*}$edges] - [tcl::mathfunc::min {*}$edges] < $core_height / 2} {
    continue
  }
  lassign $channel left right
  set first [expr {int(ceil(($left + $halo - $core_x - $pair_west) / $lattice))}]
  set last [expr {int(floor(($right - $halo - $core_x - $pair_east) / $lattice))}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -offset [expr {0.3 + $first * $lattice}] \
    -pitch [expr {($last - $first) * $lattice}] -number_of_straps 2
}

# MACRO GRID
# M5 straps cross every macro, land on its M4 supply stripes and meet the
# core grid's M6 straps above it
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $build/floorplan/5_grid.odb
