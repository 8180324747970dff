set platform $::env(FLOW_HOME)/platforms/asap7
set scale $::env(RMA_IR_SCALE)
set limit_pct 3.0
set_thread_count $::env(NUM_CORES)

# CASES
# Each table holds one case's power per instance, macros at their figures
foreach table $::env(RMA_POWER_TABLES) {
  set stream [open $table]
  set total 0.0
  set powers {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^# (\w+) (.*)$} $line -> key value]} {
      set header($key) $value
      continue
    }
    lassign [split $line \t] name power
    dict set powers $name $power
    set total [expr {$total + $power}]
  }
  close $stream
  if {![dict size $powers]} {
    error "$table holds no instance"
  }
  lappend cases [list $header(case) $total $header(volts) $header(source) $powers]
  puts [format "case %s: %.2f mW (%s)" $header(case) [expr {$total * 1e3}] $header(source)]
}
if {[llength [lsort -unique [lmap case $cases { lindex $case 2 }]]] != 1} {
  error "the power tables were computed at different supplies"
}
set cases [lsort -real -decreasing -index 1 $cases]
set volts [lindex $cases 0 2]
set limit_mv [expr {$limit_pct / 100.0 * $volts * 1e3}]
puts [format "larger case: %s, %.2f mW" [lindex $cases 0 0] [expr {[lindex $cases 0 1] * 1e3}]]

# VIEWS
# Only the macros' copies are read. They carry no power, so every instance
# draws exactly what it is given below, and they set the session's units
# for the flow's layer resistances.
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram7_64x256} {
  read_liberty $::env(RMA_MACRO_LIB)/$macro.lib
}
read_db $::env(RMA_LAYOUT)
set block [ord::get_db_block]

# RESISTANCES
# As the flow sets them, M8 and M9 included
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# SOURCES
# Bump feed points on the M9 straps, each a square of the strap's width
set stream [open $::env(RMA_SOURCES)]
set text [read $stream]
close $stream
set strap_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M9] getWidth]]
foreach net {VDD VSS} {
  set points {}
  set pattern [format {sources\.%s\s*=\s*\[([^=]*)\]} $net]
  if {[regexp $pattern $text -> list]} {
    set points [regexp -all -inline {\["M9",\s*([-0-9.]+),\s*([-0-9.]+)\]} $list]
  }
  if {![llength $points]} {
    error "$::env(RMA_SOURCES) gives no M9 point for $net"
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach {match x y} $points {
    set point_x [ord::microns_to_dbu $x]
    set point_y [ord::microns_to_dbu $y]
    set on_strap 0
    foreach strap $straps {
      lassign $strap left low right high
      if {$point_x >= $left && $point_x <= $right && $point_y >= $low && $point_y <= $high} {
        set on_strap 1
      }
    }
    if {!$on_strap} {
      error "$net feed point ($x, $y) lies on no M9 wire of $net"
    }
  }
  set feeds($net) [expr {[llength $points] / 3}]
  set net_volts($net) [expr {$net eq "VDD" ? $volts : 0.0}]
  set vsrc($net) $::env(RMA_IR_WORK)/$net.vsrc
  set stream [open $vsrc($net) w]
  foreach {match x y} $points {
    puts $stream "$x,$y,$strap_width,$net_volts($net)"
  }
  close $stream
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# DROP BY CASE
# Every case is solved at the same scale, so the larger one is the
# specification's case and the other is held to the same limit
set failed_rails {}
foreach case $cases {
  lassign $case workload total case_volts source powers
  set missing 0
  dict for {name power} $powers {
    if {[$block findInst $name] eq "NULL"} {
      incr missing
      continue
    }
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
  }
  if {$missing} {
    error "$missing instances of the $workload power table are not in $::env(RMA_LAYOUT)"
  }
  if {[info exists instances] && $instances != [dict size $powers]} {
    error "the power tables list different instances"
  }
  set instances [dict size $powers]

  foreach net {VDD VSS} {
    set voltages $::env(RMA_IR_WORK)/$workload.$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $vsrc($net) -voltage_file $voltages
    set stream [open $voltages]
    gets $stream
    set worst_drop -1.0
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] inst terminal layer x y voltage
      set drop [expr {abs($voltage - $net_volts($net))}]
      if {$drop > $worst_drop} {
        set worst_drop $drop
        set worst_place "$inst ($x, $y)"
      }
    }
    close $stream
    if {$worst_drop < 0} {
      error "analyze_power_grid gave no voltage for $net in case $workload"
    }
    set drop_mv [expr {$worst_drop * 1e3}]
    set drop_pct [expr {100.0 * $worst_drop / $volts}]
    set verdict [expr {$drop_mv <= $limit_mv ? "pass" : "FAIL"}]
    if {$verdict ne "pass" && $net ni $failed_rails} {
      lappend failed_rails $net
    }
    lappend summary [format "IR %s %s: %.2f mW (%.2f x %.2f mW), feed points %d, worst drop %.2f mV = %.2f%% of %.2f V at %s, limit %.2f mV (%.1f%%): %s" \
      $workload $net [expr {$scale * $total * 1e3}] $scale [expr {$total * 1e3}] $feeds($net) \
      $drop_mv $drop_pct $volts $worst_place $limit_mv $limit_pct $verdict]
    puts [lindex $summary end]
  }
}

puts ""
foreach case $cases {
  puts [format "case %s: %.2f mW (%s)" [lindex $case 0] [expr {[lindex $case 1] * 1e3}] [lindex $case 3]]
}
foreach line $summary {
  puts $line
}
if {[llength $failed_rails]} {
  puts "IR CHECK FAIL: [llength $failed_rails] rails over $limit_pct% of $volts V"
  exit 1
}
puts "IR CHECK PASS"
