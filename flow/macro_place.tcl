source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan/1_outline

# MACROS BY ROLE
# Tag, descriptor and payload macros are told apart by their master, and the
# way or half by the generate index of their wrapper.
set block [ord::get_db_block]
set roles {fakeram7_256x32 g_tag fakeram_256x128 g_dsc fakeram7_64x256 g_pay}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $roles $master]} {
    continue
  }
  set prefix [dict get $roles $master]
  if {![regexp "${prefix}\\\\?\\\[(\[0-9\]+)\\\\?\\\]" [$inst getName] -> index]} {
    error "macro [$inst getName] is not under $prefix\[N\]"
  }
  dict set by_role $prefix $index $inst
}
foreach {prefix count} {g_tag 4 g_dsc 4 g_pay 2} {
  if {![dict exists $by_role $prefix] || [dict size [dict get $by_role $prefix]] != $count} {
    error "expected $count macros under $prefix"
  }
}

proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Every pin edge faces a channel of 20 um that holds the way select, the
# BIST multiplexers and the hold buffers of the macro inputs. Macros keep R0
# (pins west) or MY (pins east), and the pairs stand back to back.
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set site_width 0.054
set channel 20.0

# Macros stacked in a column stand a gap apart. The tag macro's first pin
# (rd_out[0], M4) lies 0.048 um above its lower edge, and the M4 blockage of
# the macro below is wide metal, which keeps 0.072 um from any wire: R5's
# router left an M4 spacing marker at each abutting pair in every pass. The
# gap is six M4 pitches, so the upper macro's pins stay on the M4 tracks of
# the lower one's, and it is far less than the tap cells' halo on each side,
# so no row opens between the macros.
set stack_gap 0.288

# Stacks a column of macros at x from the south edge and moves x past it
proc place_column {insts orientation} {
  global x core_y site_width stack_gap
  set x [expr {$site_width * ceil($x / $site_width - 1e-6)}]
  set y $core_y
  set width 0.0
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + [height_of $inst] + $stack_gap}]
    set width [expr {max($width, [width_of $inst])}]
  }
  set x [expr {$x + $width}]
}

# CACHE MACROS
# West to east from 30 um: descriptor ways 0 and 1 about a channel, the tag
# columns (ways 0 and 1, ways 2 and 3) about a channel, and descriptor ways
# 2 and 3 about a channel.
set x [expr {$core_x + 30.0}]
place_column [list [dict get $by_role g_dsc 0]] MY
set x [expr {$x + $channel}]
place_column [list [dict get $by_role g_dsc 1]] R0
place_column [list [dict get $by_role g_tag 0] [dict get $by_role g_tag 1]] MY
set x [expr {$x + $channel}]
place_column [list [dict get $by_role g_tag 2] [dict get $by_role g_tag 3]] R0
place_column [list [dict get $by_role g_dsc 2]] MY
set x [expr {$x + $channel}]
place_column [list [dict get $by_role g_dsc 3]] R0
set cache_east $x

# PAYLOAD MACROS
# On the south edge from 195 um, about a 23 um channel for the staging
# registers; the logic band above them holds check and dispatch.
set payload_channel 23.0
set x [expr {$core_x + 195.0}]
if {$x < $cache_east + $channel} {
  error "payload macros at [format %.2f $x] um crowd the cache macros' channel"
}
place_column [list [dict get $by_role g_pay 0]] MY
set x [expr {$x + $payload_channel}]
place_column [list [dict get $by_role g_pay 1]] R0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts [format "%-28s %-3s x %7.2f to %7.2f  y %6.2f to %6.2f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}

write_db $build/floorplan/2_macros.odb
