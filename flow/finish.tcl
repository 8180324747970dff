source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_fast_corner
load_stage eco/4_eco
set block [ord::get_db_block]
set failures {}

# FILL
# Plain filler cells only, one set for each Vt: decap cells put metal beside
# the routed wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SUPPLY PINS OF HELD CELLS
# global_connect skips a dont_touch cell (ODB-0383). The first ECO round's
# branch delay buffers are dont_touch from their insertion, and R18's
# sign-off found their 18 supply pins on no net. Held cells are released for
# the connection and held again.
set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# FINAL CHECKS
# A row left empty, an illegal cell or a loose supply pin stops the stage.
# Antennas, router markers and slack are reported here and judged at sign-off.
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
set cell_area 0.0
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [ord::dbu_to_microns [[$row getBBox] dx]] * [ord::dbu_to_microns [[$row getBBox] dy]]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "rows %.0f um2, cells with fill %.0f um2" $row_area $cell_area]
if {$cell_area < 0.999 * $row_area} {
  lappend failures [format "fill leaves %.1f um2 of the rows empty" [expr {$row_area - $cell_area}]]
}
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  lappend failures "[llength $loose] supply pins on no net: [lrange $loose 0 9]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}
set antennas [check_antennas -report_file $build/final/antennas.rpt]
if {![string is integer -strict $antennas]} {
  error "the antenna check gave no count"
}
puts "antenna violations: $antennas, router markers: [drc_count $build/eco/drc_4.rpt]"

# NET NAMES
# The SPEF names a net's inner nodes net:index, and a reader takes such a
# node for a pin of the instance of that name if there is one. In R18 six
# nets of the first ECO round's branch delays had the name of a buffer, since
# insert_buffer numbers buffers and nets from one counter, and reading the
# extracted wires dropped their inner nodes (STA-1652, 768 warnings). Such a
# net takes a suffix before extraction.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    set name [$net getName]_net
    if {[$block findNet $name] ne "NULL" || ![$net rename $name]} {
      error "net [$net getName] has an instance's name and cannot take $name"
    }
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# FINAL DATABASE AND DEF
# Written ahead of extraction, which drops the router's patches. Written
# after it in run R2, the GDS lacked 17 M2 shapes that the database held.
write_db $build/final/rma_final.odb
write_def $build/final/rma_final.def

extract_corners $build/final/rma_final.spef

# FINAL REPORT
# The SDC is read after the extracted wires, so that the port budgets count
# from a reference register chosen on them, as sign-off does. Read ahead of
# them in R18, the report gave hold -0.7 ps at FF where sign-off read +0.8 ps.
set ::clock_tree_built 1
read_sdc $root/constraints/rma_flow.sdc
puts "final"
report_clock_arrivals {clk apb_pclk}
report_corners
report_design_area

# GDS
# KLayout merges the cells' layouts into the DEF with the platform's layer
# map. Its technology file lists the LEFs by absolute path, since relative
# ones count from the DEF's folder. The fakerams ship no layout and stay
# empty cells.
set technology $build/final/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $technology \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    {*}[lmap macro $macro_masters {string cat $platform/lef/$macro.lef}] \
  --reference-dir $build/final
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
if {[catch {exec klayout -zz \
  -rd design_name=rma \
  -rd in_def=$build/final/rma_final.def \
  -rd in_files=[join [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]] \
  -rd seal_file= \
  -rd out_file=$build/final/rma_final.gds \
  -rd tech_file=$technology \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build/final/gds.log} message]} {
  lappend failures "GDS stream: $message, see $build/final/gds.log"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "finish: [llength $failures] final checks failed"
}
