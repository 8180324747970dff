source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]

# ROUNDS
# The first round repairs the routed database on the route stage's wires,
# and each later round the round before on its extracted wires. In R8 the
# first round's hold repair, judged on the old wires of the clock nets that
# its clock steps changed, left -24.3 ps at the fast corner once they were
# routed again, which the second round repaired. The third and fourth take
# the setup that the estimates of the changed nets leave (see the margins
# below).
if {![info exists eco_round]} {
  set eco_round 1
}
proc round_suffix {round} {
  return [expr {$round == 1 ? "" : "_$round"}]
}
if {$eco_round == 1} {
  set previous route/2_detail
  set previous_spef $build/route/rma.spef
  set previous_drc $build/route/drc.rpt
} else {
  set last [expr {$eco_round - 1}]
  set previous eco/${last}_eco
  set previous_spef $build/eco/rma[round_suffix $last].spef
  set previous_drc $build/eco/drc[round_suffix $last].rpt
}
set suffix [round_suffix $eco_round]

# TYPICAL CORNER
# Sign-off limits the clock-pin slew at the typical corner, where the clock
# steps below measure it. The scene also takes part in the repairs.
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_fast_corner
set typical $macro_masters
foreach lib [get_libs asap7sc7p5t_*] {
  if {[string match *_TT_* [$lib name]]} {
    lappend typical [$lib name]
  }
}
define_scene typ -mode default -liberty $typical

# The third and fourth rounds read the previous round's database with its
# nets named apart from its instances, and their own extraction of its
# wires (see flow/eco_names.tcl)
if {[info exists fresh_extraction]} {
  set ::env(RMA_ECO_STAGE) $previous
  set ::env(RMA_ECO_SPEF) $build/eco/rma_named$suffix.spef
  exec openroad -no_init -exit -threads $::env(NUM_CORES) [file join [file dirname [info script]] eco_names.tcl] \
    >& $build/logs/eco_names$suffix.log
  set previous ${previous}_named
  set previous_spef $::env(RMA_ECO_SPEF)
}
load_stage $previous
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $signal_layers

# PARASITICS
# The extracted wires of the previous route, and a placement estimate for
# every net that the repairs below create or change. Without the estimate
# the repairs see such a net with no wire at all (EST-0027): in R9, two
# BUFx2 long-wire buffers of the first two rounds drove 16 and 14 fF at 94
# and 86 ps slew on the path to op_refused, which missed by 24.4 ps.
estimate_parasitics -placement
foreach scene {slow fast typ} {
  read_spef -corner $scene $previous_spef
}

# STATE BEFORE THE REPAIRS
# Each net's pins and each cell's place and master, to find what the
# repairs touch
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells $inst [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets $net [pins_of $net]
  }
}
set repair $::env(RMA_ECO_REPAIR)
if {$repair} {
  # The incremental global route keeps back the same share of each layer as
  # the global-route stage (see there). Without it, in R7, it put a rerouted
  # net of 148 um onto 76 um of M2 and 36 um of M3 (130 um, mostly on M5 and
  # M6, before), and setup fell from +0.08 ps at the repair to -127.6 ps on
  # the extracted wires.
  set_global_routing_layer_adjustment M2 0.65
  set_global_routing_layer_adjustment M3 0.55
  set_global_routing_layer_adjustment M4 0.40
  set_global_routing_layer_adjustment M5 0.30
  set_global_routing_layer_adjustment M6-M7 0.10
  global_route -start_incremental
}

# FAR LOADS
# repair_design judges a net by the slew at its driver, so a load at the end
# of a long resistive wire can stay over the limit. In R9, place31111 (BUFx3)
# drove 174.6 ps at its output and 336.8 ps at rd_entry_tag[6]/D, 80 um
# away, at the slow corner, through two repair rounds. Each such load gets
# a buffer halfway along the wire.
proc buffer_far_loads {} {
  set block [ord::get_db_block]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set count 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set load [sta::sta_to_db_inst [$pin instance]]
    set source [sta::sta_to_db_inst [$driver instance]]
    lassign [$load getLocation] load_x load_y
    lassign [$source getLocation] source_x source_y
    set x [expr {($load_x + $source_x) / 2000.0}]
    set y [expr {($load_y + $source_y) / 2000.0}]

    # The tree stage leaves its root nets dont_touch, which stops the
    # insertion (RSZ-3017). In R17 the APB registers sat at x 426 um, 213 um
    # east of the last delay buffer at the apb_pclk pin, and the routed wire
    # left 377 ps at clkbuf_0_apb_pclk/A. Such a net gets a clock-sized
    # repeater and keeps dont_touch on both halves.
    set db_net [sta::sta_to_db_net $net]
    set clock_net [$db_net isDoNotTouch]
    if {$clock_net} {
      unset_dont_touch $net
      set cell BUFx12f_ASAP7_75t_L
    } else {
      set cell BUFx4f_ASAP7_75t_L
    }

    # Without names of its own the command stops in the name maker
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
      -buffer_name far_load_buffer -net_name far_load_net
    if {$clock_net} {
      set_dont_touch $net
      set_dont_touch [get_nets -of_objects $pin]
    }
    puts [format "far load %s: %s at %.1f %.1f" $name $cell $x $y]
    incr count
  }
  puts "far loads buffered: $count"
}

# DETOURS ON FAILING PATHS
# The global placer can leave a cell of a failing path far off the line
# between the cells that drive it and that it drives on that path. In R9,
# _107915_ sat at x 51 um between its driver at 145.6 um and its load at
# 152.2 um on the path to hdr_valid (-55.5 ps), 188.6 um of extra wire; its
# other critical input comes from x 27 um, which gains nothing from the
# detour. Such a cell is moved to the nearest point of the box between its
# path neighbours, and its nets are estimated again from the placement.
# Registers, macros and fixed cells stay.
proc straighten_failing_paths {detour_limit} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
    -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
  # Path objects do not survive another timing query, so the cells of every
  # path are collected first
  set paths {}
  foreach end $ends {
    set cells {}
    foreach point [get_property $end points] {
      set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      if {$inst ne "NULL" && $inst ne "" && [lindex $cells end] ne $inst} {
        lappend cells $inst
      }
    }
    lappend paths $cells
  }
  set moved {}
  foreach cells $paths {
    for {set i 1} {$i < [llength $cells] - 1} {incr i} {
      set inst [lindex $cells $i]
      if {[dict exists $moved $inst] || [[$inst getMaster] isBlock] || [$inst isFixed] ||
          [[$inst getMaster] isSequential]} {
        continue
      }
      lassign [[lindex $cells [expr {$i - 1}]] getLocation] from_x from_y
      lassign [[lindex $cells [expr {$i + 1}]] getLocation] to_x to_y
      lassign [$inst getLocation] x y
      set new_x [expr {min(max($x, min($from_x, $to_x)), max($from_x, $to_x))}]
      set new_y [expr {min(max($y, min($from_y, $to_y)), max($from_y, $to_y))}]
      set detour [expr {2 * (abs($new_x - $x) + abs($new_y - $y))}]
      if {$detour > $detour_limit * 1000} {
        $inst setLocation $new_x $new_y
        dict set moved $inst 1
        puts [format "detour of %.1f um: %s moved from %.1f %.1f to %.1f %.1f" [expr {$detour / 1000.0}] \
          [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}]]
      }
    }
  }
  foreach inst [dict keys $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        est::estimate_parasitic_net [get_nets -of_objects [sta::find_pin [$iterm getName]]]
      }
    }
  }
  sta::delays_invalid
  puts "cells moved onto their failing paths: [dict size $moved]"
}

# MODES
# The repairs run on the functional constraints, and then hold is repaired
# once more with the constraints switched to shift (see there). Capture and
# MBIST add no hold check to the functional constraints beyond the reset
# bypass, which capture holds at 1.
read_sdc $root/constraints/rma_flow.sdc
puts "routed, before the ECO"
report_corners
set misses [expr {[worst_slack -max -scene slow] < 0 || [worst_slack -min -scene fast] < 0}]
foreach kind {max_slew max_capacitance} {
  incr misses [sta::${kind}_violation_count]
}

# A later round with nothing to repair and no marker passes the database
# through unchanged, and so does every round whose repairs make leaves off
# (RMA_ECO_REPAIR=0)
set markers [drc_count $previous_drc]
if {(!$misses && !$markers && $eco_round > 1) || !$repair} {
  puts "no repair ($misses misses, $markers markers, repair [expr {$repair ? {on} : {off}}]): the routed database is kept"
  file copy -force $previous_drc $build/eco/drc$suffix.rpt
  write_db $build/eco/${eco_round}_eco.odb
  extract_corners $build/eco/rma$suffix.spef
  exit
}

# A cell's master without its threshold voltage
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} name
  return $name
}

# A later round whose timing has no miss but whose route left markers only
# routes again (see MARKERS below): in R17, rounds 3 and 4 passed on the
# second round's 283 markers unchanged.
if {$misses || $eco_round == 1} {
  if {$eco_round == 1} {
    repair_clock_tree
  }
  report_clock_pins 60

  # Slew and load at the routed parasitics, with scan_en and test_mode free,
  # then setup, hold at both corners, and setup again after the hold buffers.
  # Behind a port held by case analysis a net is constant and the repair
  # skips it, though sign-off checks its slew in every mode: in R7 the reset
  # bypass's NAND2x1 of test_mode (_063105_) drove 17 loads over 245 um of
  # wire and left 784 ps at them. The repair also judges each net on its own
  # wire estimate rather than the extracted wire, so it keeps a margin: on
  # R7's ECO database, with test_mode free and margins of 30% for slew and
  # 20% for load, 308 buffers left 8 of the 46 slew misses by the mixed count
  # of extracted and estimated wires (trial, not yet a run of the stage).
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 30 -cap_margin 20
  buffer_far_loads
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  # The margins cover the reroute of the touched nets: in R7, with 5 ps, hold
  # came out at +0.3 ps at the fast corner on the extracted wires (1,477 hold
  # buffers; with 10 ps, 3,991 buffers and +2.9 ps). A resized cell's nets
  # lose their extracted wires to the placement estimate until they are
  # routed again, and in R10's third round, repaired to +10.1 ps, setup came
  # out at -8.9 ps at op_refused, so setup keeps 20 ps. Pin swaps are left
  # out, since a swap reroutes both nets: in R7 the swaps on the worst path
  # sent one of its nets from M5 and M6 down to M2 and M3. Buffering and
  # buffer removal are left out too: both build a buffer tree on a net's
  # global route, which the routed database does not hold whole (RSZ-0075,
  # makeBufferedNet failed, 117 times in R8's first round and 48 in R9's
  # second, with no buffer placed). In R11's fourth round a net that no round
  # had changed stopped the stage (RSZ-0074, route to 1 of 2 loads of
  # net30187), first with buffering off and buffer removal on.
  set setup_margin 20
  straighten_failing_paths 40
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_buffer_removal
  repair_timing -hold -hold_margin 10
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_buffer_removal

  # SHIFT HOLD
  # In shift the tester drives clk and apb_pclk from one scan clock, so the
  # crossings between them, false for hold in the other modes, have a hold
  # check. In R7 they missed it by up to 64.6 ps at the fast corner (336
  # endpoints at the slow one). The constraints are switched in place, since a
  # second read_sdc adds to those in force. scan_en and test_mode stay free: a
  # clock gate whose test enable is held at 1 passes no rising edge in
  # OpenSTA, which would leave the gated registers of every crossing untimed.
  # Switched so, R7's final database gave the sign-off's shift figures (-45.0
  # ps at SS, 335 endpoints; -66.1 ps at FF, 326 endpoints, after the clock
  # steps above). The smaller margin keeps the buffer count down: on that
  # database, 1,158 buffers at 10 ps.
  foreach {from to} {clk apb_pclk apb_pclk clk} {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  }
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts "shift, before its hold repair"
  report_corners
  repair_timing -hold -hold_margin 5

  create_clock -name clk -period 889 [get_ports clk]
  create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
  set_propagated_clock [all_clocks]
  foreach {from to} {clk apb_pclk apb_pclk clk} {
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts "functional, after the shift hold repair"
  report_corners
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_buffer_removal

  # Only new and resized cells move when the placement is legalized; a cell
  # that changed only its threshold voltage keeps its place (see below)
  foreach inst [$block getInsts] {
    if {[dict exists $cells $inst] && [lindex [dict get $cells $inst] 0] eq [$inst getLocation] &&
        [footprint [lindex [dict get $cells $inst] 1]] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $cells $inst]} {
      $inst setPlacementStatus [lindex [dict get $cells $inst] 2]
    }
  }
  check_placement -verbose
  global_connect
}

# WIRES OF TOUCHED NETS
# A net whose pins changed, or whose cells moved or changed size, loses its
# wires and is routed again; every other net keeps its wires. A cell that
# changed only its threshold voltage keeps the wires of its nets: the kit's
# LVT, SLVT and RVT views of a cell differ only in their implant layers, and
# in R7 a rerouted net on the worst setup path went from M5 and M6 to M2 and
# M3 even with the layer adjustments, since the routed design leaves the
# upper layers full around it.
set touched {}
foreach inst [$block getInsts] {
  if {![dict exists $cells $inst] || [lindex [dict get $cells $inst] 0] ne [$inst getLocation] ||
      [footprint [lindex [dict get $cells $inst] 1]] ne [footprint [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $nets $net] || [dict get $nets $net] ne [pins_of $net])} {
    dict set touched $net 1
  }
}

# MARKERS
# The signal nets named at the previous route's markers, and those of the
# cells named there, are routed again too. In R17 the second round's 283
# markers were shorts and spacing among the hold buffers of the ingress
# corner, which the router's last passes no longer changed.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set found {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources] " "] {
      if {![regexp {^(net|inst):(.+)$} $source -> kind name]} continue
      if {$kind eq "net"} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set found $net 1
        }
      } elseif {[set inst [$block findInst $name]] ne "NULL"} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set found $net 1
          }
        }
      }
    }
  }
  close $file
  return [dict keys $found]
}
set at_markers [marker_nets $previous_drc]
foreach net $at_markers {
  dict set touched $net 1
}
puts "nets at the previous route's $markers markers: [llength $at_markers]"

foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"

# The rerouted nets' layers follow their resistance on timing-critical nets
# (the tenth with the least slack). FastRoute otherwise prefers the lower
# layers: in R12's first round, the long-wire buffer that repair_design put
# on the path to hdr_valid left a net of 152 um routed 113 um on M2 and M3,
# where R11 had carried the same connection 110 um on M6, and the path
# missed setup by 87 ps. In a trial of that round up to this global route,
# the flag took the net from 186 um of guides on M2 to M5 to 93 um on M6.
global_route -end_incremental -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $build/eco/congestion$suffix.rpt
set violations $build/eco/drc$suffix.rpt
# Saved after every pass, as in the detailed-route stage. On a routed
# database the router keeps every net that has its wires and routes the nets
# the repairs touched, then rips up at its markers. Each pass visits the
# whole block. On R7's route, with 1,477 hold buffers and 3,016 nets routed
# again, its four passes took 10.4, 11.3, 1.4 and 1.1 minutes on 13 threads
# and left 3,296, 217, 180 and 9 markers, so it now runs eight.
file mkdir $build/eco/passes$suffix
detailed_route_debug -snapshot_dir $build/eco/passes$suffix
set_debug_level DRT snapshot 1
#
# The router can stop with DRT-1231 on a pin of a cell that the repairs did
# not touch (R6: u_config.u_apb_regs.shadow[249]/SI, in its fourth pass).
# Its message names the pin; the nets of that cell then lose their wires
# too and the router runs again, at most four times.
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $violations -drc_report_iter_step 1 \
      -droute_end_iter 7 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {Pin (\S+)/(\S+) does not have access point} $log -> name term] || [incr attempts] > 4} {
    error "detailed route stopped: $message"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "detailed route stopped on $name/$term, which is not in the database"
  }
  set unrouted 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "DRT-1231 on $name/$term: $unrouted nets of the cell lose their wires, route attempt [expr {$attempts + 1}]"
}
puts "detailed route: [drc_count $violations] markers, after $attempts retries"
write_db $build/eco/${eco_round}_eco.odb

extract_corners $build/eco/rma$suffix.spef
read_spef -corner typ $build/eco/rma$suffix.spef
puts "after the ECO"
report_clock_pins 60
report_clock_arrivals {clk apb_pclk}
report_corners
report_design_area
