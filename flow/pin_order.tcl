read_db $::env(RMA_LAYOUT)
set block [ord::get_db_block]
set die [$block getDieArea]

# PINS BY EDGE
# West and east edges are counted from south to north, north and south
# edges from west to east. Centres are in um from the die's south-west corner.
set edges {west {} south {} east {} north {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "port [$bterm getName] has [llength $pins] pins"
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set position $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position $y
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set position $x
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position $x
  } else {
    error "port [$bterm getName] is on no edge"
  }
  dict lappend edges $edge [list $position [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
}

# CSV
set file [open $::env(RMA_PINS) w]
puts $file "edge,order,pin,direction,layer,x_um,y_um"
dict for {edge pins} $edges {
  set order 0
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin position name direction layer x y
    puts $file [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge [incr order] $name $direction $layer $x $y]
  }
}
close $file
