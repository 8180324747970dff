source [file join [file dirname [info script]] load_final.tcl]

set scene fast
if {[info exists ::env(READING_SCENE)]} {
  set scene $::env(READING_SCENE)
}

set block [ord::get_db_block]
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
# A file of buffer names narrows the run to those buffers
if {[info exists ::env(READING_BUFFERS)]} {
  set file [open $::env(READING_BUFFERS)]
  set wanted {}
  foreach name [split [string trim [read $file]] "\n"] {
    dict set wanted $name 1
  }
  close $file
  set hold_buffers [lmap inst $hold_buffers {expr {[dict exists $wanted [$inst getName]] ? $inst : [continue]}}]
}
set modes {functional shift}
if {[info exists ::env(READING_MODES)]} {
  set modes $::env(READING_MODES)
}
puts "hold buffers: [llength $hold_buffers]"

# What a hold buffer drives: other hold buffers, register and macro pins,
# output ports or other logic
proc loads_of {inst} {
  set found {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[regexp {^hold\d+$} [$load getName]]} {
      dict incr found hold
    } elseif {[$master isBlock]} {
      dict incr found macro
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
      dict incr found "register [[$iterm getMTerm] getName]"
    } else {
      dict incr found logic
    }
  }
  foreach bterm [$net getBTerms] {
    dict incr found port
  }
  return [join [lmap {kind count} $found {string cat "$kind:$count"}] ,]
}

proc kind_of_pin {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^DLL} [$master getName]]} {
    return latch
  }
  return register
}

# Early clock arrival at the startpoint's clock pin. An input port's first
# point carries the arrival of its reference register.
proc launch_arrival {start_pin clock first_arrival} {
  if {[sta::Pin_is_top_level_port $start_pin]} {
    return [format %.2f $first_arrival]
  }
  set inst [sta::sta_to_db_inst [$start_pin instance]]
  set clock_pin [sta::find_pin "[$inst getName]/[expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]"]
  set vertex [lindex [$clock_pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  set key [list $clock $::scene $edge]
  set early [::clock_arrival::edges $vertex $edge min]
  if {$edge eq "" || ![dict exists $early $key]} {
    return ""
  }
  return [format %.2f [sta::time_sta_ui [dict get $early $key]]]
}

# The worst hold path through the buffer's output
proc worst_path {inst mode out} {
  set name [$inst getName]
  set through [sta::find_pin $name/Y]
  set ends [find_timing_paths -through $through -path_delay min -scenes $::scene \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts $out [join [list $name $mode 0] \t]
    return
  }
  set end [lindex $ends 0]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  set chain_delay 0.0
  set chain_count 0
  set lockup 0
  set last_name ""
  set last_arrival 0.0
  set first_arrival [get_property [lindex [get_property $end points] 0] arrival]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![sta::Pin_is_top_level_port $pin]} {
      set point_inst [get_full_name [$pin instance]]
      if {[string match scan_lockup_* $point_inst]} {
        set lockup 1
      }
      if {[regexp {^hold\d+$} $point_inst] && $point_inst eq $last_name} {
        set chain_delay [expr {$chain_delay + $arrival - $last_arrival}]
        incr chain_count
      }
      set last_name $point_inst
    }
    set last_arrival $arrival
  }
  set start_name [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  puts $out [join [list $name $mode 1 \
    [get_full_name $start_pin] [kind_of_pin $start_pin] $start_name \
    [get_full_name $end_pin] [kind_of_pin $end_pin] [expr {$end_clock eq "" ? "" : [get_name $end_clock]}] \
    [format %.2f [get_property $end slack]] \
    [launch_arrival $start_pin $start_name $first_arrival] \
    [format %.2f [sta::time_sta_ui [$end target_clk_delay]]] \
    [format %.2f [sta::time_sta_ui [$end data_required_time]]] \
    [format %.2f [sta::time_sta_ui [$end margin]]] \
    [format %.2f $chain_delay] $chain_count $lockup [loads_of $inst]] \t]
}

set out [open $::env(READING_OUT) w]
puts $out [join {buffer mode found startpoint start_kind start_clock endpoint end_kind end_clock slack \
  launch_arrival capture_arrival required margin chain_delay chain_buffers lockup loads} \t]

# FUNCTIONAL
if {"functional" in $modes} {
  set started [clock milliseconds]
  foreach inst $hold_buffers {
    worst_path $inst functional $out
  }
  puts "functional: [expr {([clock milliseconds] - $started) / 1000.0}] s"
}
if {"shift" ni $modes} {
  close $out
  return
}

# SHIFT
# The constraints are switched in place as the ECO stage switches them for
# its shift hold repair
foreach {from to} {clk apb_pclk apb_pclk clk} {
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
}
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
puts "shift"
report_corners

set started [clock milliseconds]
foreach inst $hold_buffers {
  worst_path $inst shift $out
}
puts "shift: [expr {([clock milliseconds] - $started) / 1000.0}] s"
close $out
