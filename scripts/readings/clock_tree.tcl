source [file join [file dirname [info script]] load_final.tcl]

# The nearest clock gate above a clock pin, and the buffers and inverters
# between the pin and the clock port
proc clock_path_of {iterm} {
  set gate ""
  set levels 0
  set gates 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      incr levels
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set port ""
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    set port [[lindex [$net getBTerms] 0] getName]
  }
  return [list $port $gate $levels $gates]
}

proc write_row {out pin clock kind corners} {
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [clock_path_of $db_pin] port gate levels gates
  set inst [$db_pin getInst]
  puts $out [format "%s\t%s\t%s\t%s\t%s\t%s\t%d\t%d\t%.2f\t%.2f" [sta::get_full_name $pin] \
    [[$inst getMaster] getName] $clock $kind $port $gate $levels $gates \
    [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]]]
}

# REGISTER CLOCK PINS
# Arrivals midway between early and late, as the sign-off helper measures
# them for the port budgets
set out [open $::env(READING_OUT) w]
puts $out "pin\tmaster\tclock\tkind\tport\tgate\tlevels\tgates\tslow\tfast"
foreach clock {clk apb_pclk tap_tck} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    write_row $out $pin $clock register $corners
  }
}

# MACRO CLOCK PINS
# The helper leaves the macros out, so their pins are read here
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/clk"]
  set vertex [lindex [$pin vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    write_row $out $pin $clock macro $corners
  }
}
close $out
