source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan/6_scan
read_sdc $root/constraints/rma_flow.sdc

# PORT BUFFERS
# Every port that switches gets a buffer of its own. The synthesis buffers
# go and repair rebuilds the trees on placed wires; the scan enable tree stays.
set scan_enable_buffers [get_cells scan_enable_*]
set_dont_touch $scan_enable_buffers
remove_buffers
unset_dont_touch $scan_enable_buffers
buffer_ports

# FANOUT
# Gain-based buffering splits the wide nets before placement, so that the
# placer's repair does not rebuild them pin by pin.
repair_design -pre_placement

# GLOBAL PLACEMENT
# The placer reserves two sites a side, one more than the legalizer keeps,
# so that legalization moves few cells. Routability-driven placement spreads
# the outstanding-request table: its comparator and response read
# multiplexer need about twice the M3 and M5 wire of other logic of the same
# area, and R2 left half of its 6,749 router markers there (x 340 to 420 um).
set density 0.55
global_placement -timing_driven -routability_driven -density $density -pad_left 2 -pad_right 2

# DENSITY SCREEN OVER THE TABLE
# The placer packs the outstanding-request table's entries and comparators
# denser than the rest: 50 to 62% of the area in R3's bins of 20 x 10 um
# against about 45% in the other logic, and the router left most of its
# markers there in R2 and R3. A partial blockage over the middle 90% of the
# table's cells limits the padded cells there to their mean density over the
# free core area, and the design is placed again. The placer counts more
# area than this mean (63% against 55% in R4), so the table ends up at about
# half the density of the other logic: 20 to 29% of the area in R4's bins
# against 40 to 50%.
set block [ord::get_db_block]
set table_x {}
set table_y {}
foreach inst [$block getInsts] {
  if {[string match {u_table_path.u_ot.*} [$inst getName]]} {
    lappend table_x [ord::dbu_to_microns [[$inst getBBox] xMin]]
    lappend table_y [ord::dbu_to_microns [[$inst getBBox] yMin]]
  }
}
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set screen [list [quantile $table_x 0.05] [quantile $table_y 0.05] [quantile $table_x 0.95] [quantile $table_y 0.95]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set padded 0.0
set fixed 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set width [ord::dbu_to_microns [$box getDX]]
  set height [ord::dbu_to_microns [$box getDY]]
  if {[$inst isFixed]} {
    set fixed [expr {$fixed + $width * $height}]
  } else {
    set padded [expr {$padded + ($width + 4 * $site_width) * $height}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set mean_density [expr {round(100.0 * $padded / ($core_area - $fixed))}]
puts [format "table screen: %d cells in %.1f %.1f %.1f %.1f um, at most %d%%" [llength $table_x] {*}$screen $mean_density]
set blockage [create_blockage -region $screen -max_density $mean_density]
global_placement -timing_driven -routability_driven -density $density -pad_left 2 -pad_right 2

# The legalizer would treat the screen as a full blockage
odb::dbBlockage_destroy $blockage

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# New buffers and tie cells onto the supplies
global_connect

write_db $build/place/1_global.odb
