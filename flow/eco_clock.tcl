# CLOCK TREE DRIVERS
# Sign-off limits the slew at every register clock pin to 60 ps at the
# typical corner, and holds each port register's clock arrival to within 5%
# of the period (44.45 ps) of the mean over all registers at every corner.
# In R7 seven clock pins were over (up to 76.3 ps), each on a leaf net that
# also carries a macro clock pin at the end of up to 87 um of wire, and 13
# port registers were up to 49.7 ps late. The latest, u_response.in_data[224],
# sat below a branch buffer that drove 14 leaf buffers and saw 142 ps at
# their inputs at the slow corner. The steps below work on the routed tree
# and measure at the typical corner. The delay buffers that set a branch's
# latency, and the trunk, which is dont_touch, keep their size.
set clock_slew_target 50
set far_sink_target 55
set port_skew_target 40
set drive_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc tree_buffers {port} {
  set block [ord::get_db_block]
  set buffers {}
  set queue [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      if {![string match *delay* [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $buffers
}

proc pin_slew {name scene} {
  utl::redirectStringBegin
  report_slews -scenes $scene [sta::find_pin $name]
  set text [utl::redirectStringEnd]
  set worst 0
  foreach {all low high} [regexp -all -inline {(\d+\.\d+):(\d+\.\d+)} $text] {
    set worst [expr {max($worst, $low, $high)}]
  }
  return $worst
}

# The worst over the corners bounds the typical slew and is cheap to read,
# so only pins above the target there are measured at the typical corner
proc over_target {name scene} {
  if {[get_property [sta::find_pin $name] slew_max] <= $::clock_slew_target} {
    return 0
  }
  return [expr {[pin_slew $name $scene] > $::clock_slew_target}]
}

proc sink_slew {inst scene} {
  set worst 0
  foreach output [$inst getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[over_target $name $scene]} {
        set worst [expr {max($worst, [pin_slew $name $scene])}]
      }
    }
  }
  return $worst
}

proc upsize {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)(_.*)$} $master -> size suffix]} {
    return 0
  }
  set next [lindex $::drive_ladder [expr {[lsearch -exact $::drive_ladder $size] + 1}]]
  if {$next eq ""} {
    return 0
  }
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$next$suffix] 0]
  return 1
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

# BRANCH BALANCE
# The trunk's taps are built alike, but their routed wires are not. On R17's
# route, at the slow corner against the mean over all registers, the
# register branches of the two west taps were 41 and 35 ps late, and both
# branches of the egress tap 39 and 33 ps early. A branch whose registers'
# mean is more than 15 ps off loses the last of the delay buffers that the
# tree stage gave it, when late, or gains one at its root, when early. The
# late west registers also drew hold buffers into the ingress corner, where
# R17's router markers lay. One step moves a branch by 20 to 40 ps on the
# estimated wires, and more where a removed buffer drove a long wire, so a
# band of half a step made the branches swing (trial on R17's route).
set branch_band 15.0
set branch_delay_master BUFx4_ASAP7_75t_L

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers below a net of the tree, through buffers and gates
proc registers_below {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set found $inst 1
      }
    }
  }
  return $found
}

# Mean offset of each branch's registers from the mean over all registers,
# at the slow corner in ps
proc branch_offsets {branch_of} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  set sums {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $branch_of $inst]} {
      dict lappend sums [dict get $branch_of $inst] [sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]]
    }
  }
  return [dict map {branch offsets} $sums {expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}}]
}

# The last delay buffer below a branch root leaves, and its loads join the
# net that drove it
proc remove_branch_delay {root} {
  set net $root
  set last ""
  while {[llength [set loads [input_loads $net]]] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {![string match *delay* [$inst getName]]} break
    set last $inst
    set net [[$inst findITerm Y] getNet]
  }
  if {$last eq ""} {
    return 0
  }
  set input [[$last findITerm A] getNet]
  set output [[$last findITerm Y] getNet]
  foreach object [list $last $input $output] {
    $object setDoNotTouch 0
  }
  foreach iterm [input_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  puts "[$last getName] removed, its loads joined [$input getName]"
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output
  $input setDoNotTouch 1
  est::estimate_parasitic_net [sta::find_net [$input getName]]
  return 1
}

# A delay buffer beside the branch buffer takes every load of the root
proc add_branch_delay {root} {
  set net [sta::find_net [$root getName]]
  set loads [lmap iterm [input_loads $root] {sta::find_pin [pin_name $iterm]}]
  lassign [[[$root getFirstOutput] getInst] getLocation] x y
  # A dont_touch load, such as a delay buffer, also stops the insertion
  set held [lmap iterm [input_loads $root] {expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]}}]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  unset_dont_touch $net
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$::branch_delay_master] 0] \
    -net $net -load_pins $loads -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clk_branch_delay -net_name clk_branch_delay]
  set_dont_touch $net
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
  set_dont_touch $buffer
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts "[get_full_name $buffer] added at the root of [$root getName]"
}

proc balance_branches {} {
  set block [ord::get_db_block]
  set branch_of {}
  foreach net [$block getNets] {
    if {[regexp {^clk_(registers|gates)_[0-9]+$} [$net getName]]} {
      foreach inst [dict keys [registers_below $net]] {
        dict set branch_of $inst [$net getName]
      }
    }
  }
  foreach round {1 2 3} {
    set offsets [branch_offsets $branch_of]
    set changed 0
    foreach branch [lsort -dictionary [dict keys $offsets]] {
      set offset [dict get $offsets $branch]
      set root [$block findNet $branch]
      set action ""
      if {$offset > $::branch_band && [remove_branch_delay $root]} {
        set action ", one delay buffer less"
      } elseif {$offset < -$::branch_band} {
        add_branch_delay $root
        set action ", one delay buffer more"
      }
      puts [format "branch balance, round %d: %s %+.1f ps%s" $round $branch $offset $action]
      if {$action ne ""} {
        incr changed
      }
    }
    if {!$changed} {
      break
    }
  }
  set offsets [branch_offsets $branch_of]
  puts "branch offsets after balance: [join [lmap {branch offset} $offsets {format {%s %+.1f} $branch $offset}] {, }]"
}

# PORT REGISTER SKEW
# Registers reached from an input port, or reaching an output port, through
# logic alone. Clock, test, scan and reset ports are left out, as their
# budgets are not judged against the register clock.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(clk|apb_|tap_|scan_|test_mode|rst_n)} [$bterm getName]]} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne [expr {$forward ? "INPUT" : "OUTPUT"}]} continue
        if {[is_register $inst]} {
          if {!$forward || [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            dict set found [$inst getName] 1
          }
          continue
        }
        foreach next [$inst getITerms] {
          set type [expr {$forward ? "OUTPUT" : "INPUT"}]
          if {[$next getIoType] eq $type && [$next getNet] ne "NULL" && ![[$next getNet] isSpecial]} {
            lappend queue [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

# The leaf drivers of the port registers later than the target
proc late_leaf_drivers {registers} {
  lassign [::clock_arrival::measure clk] name pins means
  set drivers {}
  set late 0
  set worst 0
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $registers [$inst getName]]} continue
    set offset [tcl::mathfunc::max {*}[lmap {scene time} $corners {
      sta::time_sta_ui [expr {$time - [dict get $means $scene]}]
    }]]
    set worst [expr {max($worst, $offset)}]
    if {$offset > $::port_skew_target} {
      incr late
      lappend drivers [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    }
  }
  puts [format "port registers: %d, latest %.1f ps after the mean, %d over %s ps" \
    [dict size $registers] $worst $late $::port_skew_target]
  return [lsort -unique $drivers]
}

# An early port register that hangs on an inner net of the tree, above its
# leaves, moves to the nearest leaf net below that net. R17's earliest,
# u_fill_rvk.rvk_in_key[31], hung on clkbuf_1_1__f_clk_registers_4, 71.7 ps
# ahead of the mean at the slow corner.
proc move_early_port_registers {registers} {
  lassign [::clock_arrival::measure clk] name pins means
  set moves {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $registers [$inst getName]]} continue
    set offset [tcl::mathfunc::min {*}[lmap {scene time} $corners {
      sta::time_sta_ui [expr {$time - [dict get $means $scene]}]
    }]]
    if {$offset >= -$::port_skew_target} continue
    set clock [$inst findITerm CLK]
    set queue [list [$clock getNet]]
    set leaves {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} continue
      set below {}
      foreach iterm [input_loads $net] {
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend below [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {[llength $below]} {
        lappend queue {*}$below
      } elseif {$net ne [$clock getNet]} {
        lappend leaves $net
      }
    }
    if {![llength $leaves]} continue
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    lappend moves [list $clock $nearest $offset $best]
  }
  foreach move $moves {
    lassign $move clock leaf offset distance
    set old [$clock getNet]
    $clock disconnect
    $clock connect $leaf
    foreach net [list $old $leaf] {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    puts [format "%s: %.1f ps early on %s, moved to the leaf %s %.1f um away" [pin_name $clock] \
      $offset [$old getName] [$leaf getName] [expr {$distance / 1000.0}]]
  }
  puts "early port registers moved to a leaf: [llength $moves]"
}

# The clock steps, run once on the routed tree: branch balance, macro clock
# pins, drive strength and port register skew
proc repair_clock_tree {} {
  balance_branches

  # MACRO CLOCK PINS
  # Where a register on a leaf net that carries a macro clock pin is over the
  # target, the macro pin gets a buffer of its own beside the leaf driver,
  # which takes the long wire off the leaf net
  set isolated 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 3} continue
    set over 0
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && ![[$sink getMaster] isBlock] && [is_register $sink]} {
        incr over [over_target "[$sink getName]/[[$iterm getMTerm] getName]" typ]
      }
    }
    if {!$over} continue
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0] \
      -net [sta::find_net [$net getName]] -load_pins [sta::find_pin "[$inst getName]/clk"] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name macro_clock_buffer -net_name macro_clock
    incr isolated
    puts "[$inst getName]/clk: buffer of its own beside [$driver getName], $over registers over the target"
  }
  puts "macro clock pins with a buffer of their own: $isolated"

  # DRIVE STRENGTH
  # Each tree buffer whose sinks are over the target takes the next drive
  # strength, from the leaves up, until none is over
  set upsized {}
  foreach round {1 2} {
    set changed 0
    foreach port {clk apb_pclk tap_tck} {
      foreach inst [lreverse [tree_buffers $port]] {
        while {[set slew [sink_slew $inst typ]] > $::clock_slew_target && [upsize $inst]} {
          dict lappend upsized [$inst getName] [format %.1f $slew]
          incr changed
        }
      }
    }
    puts "clock tree drivers, round $round: $changed upsized"
    if {!$changed} {
      break
    }
  }
  dict for {name slews} $upsized {
    puts "  $name: [[[[ord::get_db_block] findInst $name] getMaster] getName], sink slew before each step [join $slews {, }] ps"
  }

  # FAR SINKS
  # Register clock pins still over a nearer target after the drive steps get
  # a buffer of their own among them. In R17 the BUFx24
  # clkbuf_2_1_0_apb_pclk_regs at x 379 um clocked u_rst_apb.stages[0] and
  # [1] at x 287 um, 62.1 ps at the typical corner on the route's wires and
  # 61.3 ps after the ECO rounds, against the limit of 60 ps. The inputs of
  # tree buffers are not register clock pins and are left to the drive
  # steps.
  set far 0
  foreach port {clk apb_pclk tap_tck} {
    foreach inst [tree_buffers $port] {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set pins {}
      set x 0
      set y 0
      foreach iterm [input_loads $output] {
        set sink [$iterm getInst]
        if {![is_register $sink] || [[$sink getMaster] isBlock] || [regexp {^ICG} [[$sink getMaster] getName]]} continue
        if {[get_property [sta::find_pin [pin_name $iterm]] slew_max] > $::far_sink_target &&
            [pin_slew [pin_name $iterm] typ] > $::far_sink_target} {
          lappend pins [sta::find_pin [pin_name $iterm]]
          lassign [[$iterm getInst] getLocation] load_x load_y
          set x [expr {$x + $load_x}]
          set y [expr {$y + $load_y}]
        }
      }
      set count [llength $pins]
      if {!$count} continue
      insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0] \
        -net [sta::find_net [$output getName]] -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
        -buffer_name far_sink_buffer -net_name far_sink_clock
      puts "[$inst getName]: $count register clock pins over $::far_sink_target ps take a buffer of their own"
      incr far
    }
  }
  puts "tree buffers with a buffer among their far sinks: $far"

  # PORT REGISTER SKEW
  # A port register later than the target gets a stronger leaf driver
  set ::port_registers [port_registers]
  foreach round {1 2 3 4} {
    set changed 0
    foreach inst [late_leaf_drivers $::port_registers] {
      if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && [upsize $inst]} {
        incr changed
      }
    }
    puts "port register leaf drivers, round $round: $changed upsized"
    if {!$changed} {
      break
    }
  }
  move_early_port_registers $::port_registers
}

# Register clock pins over the sign-off limit at the typical corner, and the
# latest port register. The clock inputs of the gates are not register
# clock pins and are left out: sign-off counted 7 pins over in R7, where the
# gates' clock inputs reached 113 ps.
proc report_clock_pins {limit} {
  set over 0
  set worst 0
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set name "[$inst getName]/CLK"
    if {[get_property [sta::find_pin $name] slew_max] <= $limit} continue
    set slew [pin_slew $name typ]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "register clock pins over %s ps at the typical corner: %d (worst over the limit %.1f ps)" $limit $over $worst]
  if {![info exists ::port_registers]} {
    set ::port_registers [port_registers]
  }
  late_leaf_drivers $::port_registers
}
