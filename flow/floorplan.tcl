source [file join [file dirname [info script]] setup.tcl]

read_physical_views
read_verilog $build/synth/rma_synth.v
link_design rma

# OUTLINE
# Cells are counted with every DFFHQN at the area of the SDFH that replaces
# it before placement, for the utilization that the frozen core reaches.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9])_(.*)$} [$master getName] -> drive flavor]} {
    set twin [[ord::get_db] findMaster SDFH${drive}_$flavor]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# The outline is frozen at RTL freeze (commit 47a6d97), whose synthesis set
# the core at 50% utilization and 4.5:1: 441.07 x 97.74 um. Later RTL keeps
# it. Sized from the grown synthesis of commit 3f644aa, runs R3 to R5 had a
# die of 45,642 um2, over the frozen 45,500.
set utilization 0.50
set aspect 4.5
set core_width 441.072
set core_height 97.74

# The core's corner sits on the M4 track grid (2.16 um), so the macros' M4
# pins land on tracks
set margin 2.16
set core_area [expr {$core_width * $core_height}]
set reached [expr {($cell_area + $macro_area) / $core_area}]
if {$reached > $utilization + 0.05 || abs($core_width / $core_height - $aspect) > 0.1} {
  error [format "the frozen core (aspect %.2f) holds the netlist at %.1f%%" [expr {$core_width / $core_height}] [expr {100 * $reached}]]
}

# The descriptor macros span the strip; a band of rows must stay free above them
set tallest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tallest [expr {max($tallest, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
  }
}
set band_above_macros 8.0
if {$core_height < $tallest + $band_above_macros} {
  error "the frozen core leaves no band of rows above the macros"
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2: %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_area $core_width $core_height [expr {100 * $reached}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
prepare_design

# TIE CELLS
# One tie cell per load, placed beside it
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

write_db $build/floorplan/1_outline.odb
