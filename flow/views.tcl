set view $::env(RMA_VIEW)
set build $::env(RMA_FLOW_BUILD)
set root $::env(RMA_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
set views $build/views
set work $build/views_work
set macro_masters {fakeram7_256x32 fakeram_256x128 fakeram7_64x256}
file mkdir $views $work

# One corner's standard cells and the macros, whose one view serves every corner
proc read_corner {corner} {
  global platform macro_masters
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# CONSTRAINT RECORDING
# Every SDC command that a constraints file calls is recorded with its
# evaluated arguments and the line of the file that called it, and then
# carried out as usual.
namespace eval recorder {
  variable calls {}
  variable depth 0
  variable wrapped {}
}

proc recorder::call {command real args} {
  variable calls
  variable depth
  if {$depth == 0} {
    lappend calls [list $command $args [site]]
  }
  # The timer reads the command of every frame as a list to name the SDC
  # line in its messages, so each frame here must hold a plain list
  set command_line [list $real {*}$args]
  incr depth
  set status [catch {uplevel 1 $command_line} result options]
  incr depth -1
  return -options $options $result
}

# The innermost line of a constraints file outside a procedure body. The
# file is sourced from recorder::record, whose name its own lines carry.
proc recorder::site {} {
  global root
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [string match $root/constraints/* [dict get $frame file]]
        && (![dict exists $frame proc] || [dict get $frame proc] eq "::recorder::record")} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  return {}
}

proc recorder::record {sdc} {
  variable calls
  variable wrapped
  set calls {}
  foreach command [info commands ::*] {
    if {[regexp {^::((create|set|remove|reset|unset)_\w+|group_path)$} $command -> name]} {
      rename $command ::recorder::real_$name
      interp alias {} $command {} ::recorder::call $name ::recorder::real_$name
      lappend wrapped $name
    }
  }
  uplevel #0 [list source $sdc]
  foreach name $wrapped {
    interp alias {} ::$name {}
    rename ::recorder::real_$name ::$name
  }
  set wrapped {}
  return $calls
}

# Reference pins of the port budgets: {clock pin} pairs
proc recorder::references {calls} {
  set found {}
  foreach call $calls {
    lassign $call command arguments
    set at [lsearch -exact $arguments -reference_pin]
    if {$command in {set_input_delay set_output_delay} && $at >= 0} {
      set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
      dict set found [get_name [get_clocks $clock]] [lindex $arguments $at+1]
    }
  }
  return $found
}

# The functional or test mode's constraints with the built tree, as sign-off
# reads them: parasitics first, so that the port budgets' reference
# registers are chosen on the routed wires, and again after the SDC
proc read_mode_constraints {mode} {
  global build root
  read_spef $build/final/rma_final.spef
  set ::clock_tree_built 1
  set calls [recorder::record $root/constraints/rma_$mode.sdc]
  read_spef $build/final/rma_final.spef
  return $calls
}

# TIMING MODELS
# One corner's views alone are read. With both loaded, the fast model took
# the slow clock-to-output and hid hold misses at the top. The SDC is the
# functional one without its port driver, which write_timing_model would
# count into every arc.
if {$view in {slow typical fast}} {
  set_thread_count $::env(NUM_CORES)
  read_corner [dict get {slow SS typical TT fast FF} $view]
  read_db $build/final/rma_final.odb

  set source [open $root/constraints/rma.sdc]
  set text [read $source]
  close $source
  set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
  set sdc $work/rma_model_$view.sdc
  set file [open $sdc w]
  puts $file "set rma_mode func"
  puts $file [join $lines "\n"]
  close $file

  read_spef $build/final/rma_final.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $build/final/rma_final.spef
  write_timing_model -library_name rma_$view -cell_name rma $views/rma_$view.lib
  exit
}

# PORT BUDGET ARRIVALS
# The clock arrival at each port budget's reference register at one corner,
# with the worst slack and the port slacks that the flow's own constraints
# give there (setup at SS, hold at FF). The stand-alone SDC takes its
# numbers from here, and the hand-off check compares against the slacks.
if {$view eq "arrival"} {
  set_thread_count $::env(NUM_CORES)
  set mode $::env(RMA_MODE)
  set corner $::env(RMA_CORNER)
  read_corner [dict get {slow SS fast FF} $corner]
  read_db $build/final/rma_final.odb
  set calls [read_mode_constraints $mode]
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  set file [open $work/arrival_${mode}_$corner.tsv w]
  dict for {clock pin} [recorder::references $calls] {
    set clock_object [get_clocks $clock]
    foreach edge {rise fall} {
      set edge_time [sta::time_sta_ui [$clock_object time $edge]]
      foreach side {min max} {
        set arrival [get_property $pin arrival_${side}_$edge]
        puts $file [format "arrival\t%s\t%s\t%s\t%.3f\t%s" $clock $edge $side \
          [expr {$arrival - $edge_time}] [get_full_name $pin]]
      }
    }
  }
  set side [dict get {slow max fast min} $corner]
  puts $file [format "worst\t%s\t%.3f" $side [worst_slack -$side]]
  source $root/scripts/check_handoff_sdc.tcl
  dict for {kind ports} [port_slacks $side] {
    dict for {name slack} $ports {
      puts $file [format "%s\t%s\t%s\t%s" $kind $name $side $slack]
    }
  }
  close $file
  exit
}

# STAND-ALONE SDC
# The mode's constraints as evaluated, with each port budget's reference
# register replaced by its clock arrival as a plain number: the late
# arrival at SS in a -max delay and the early arrival at FF in a -min delay.
# Comments and section titles come from the constraints file.
if {$view eq "sdc"} {
  set mode $::env(RMA_MODE)
  read_corner SS
  read_db $build/final/rma_final.odb
  set ::clock_tree_built 1
  set calls [recorder::record $root/constraints/rma_$mode.sdc]

  set arrivals {}
  foreach corner {slow fast} side {max min} {
    set file [open $work/arrival_${mode}_$corner.tsv]
    foreach line [split [read $file] "\n"] {
      lassign [split $line "\t"] kind clock edge line_side time
      if {$kind eq "arrival" && $line_side eq $side} {
        dict set arrivals $clock $edge $side $time
      }
    }
    close $file
  }

  # Names go in one pair of braces, since brackets are plain text there
  proc query_list {names} {
    if {[llength $names] == 1 && ![regexp {[\[\]]} $names]} {
      return $names
    }
    return "{[join $names]}"
  }

  # Bus bits that cover their whole bus are written as the bus
  proc port_list {ports} {
    set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
    if {$names eq [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]]} {
      return {[all_inputs]}
    }
    if {$names eq [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]} {
      return {[all_outputs]}
    }
    set bits {}
    set words {}
    foreach name $names {
      if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
        dict incr bits $bus
      } else {
        lappend words $name
      }
    }
    dict for {bus count} $bits {
      if {$count == [llength [get_ports "$bus\[*\]"]]} {
        lappend words "$bus\[*\]"
      } else {
        lappend words {*}[lsearch -all -inline -glob $names "$bus\\\[*"]
      }
    }
    return "\[get_ports [query_list [lsort -dictionary $words]]\]"
  }

  proc argument_text {argument} {
    if {[regexp {^(_[0-9a-f]+_p_(\w+)\s*)+$} $argument -> handle type]} {
      switch $type {
        Port {
          return [port_list $argument]
        }
        Clock {
          set names [lmap clock $argument {get_name $clock}]
          if {$names eq [lmap clock [all_clocks] {get_name $clock}]} {
            return {[all_clocks]}
          }
          return "\[get_clocks [query_list $names]\]"
        }
        LibertyCell {
          return "\[get_lib_cells [query_list [lmap cell $argument {string cat */ [get_name $cell]}]]\]"
        }
        Pin {
          return "\[get_pins [query_list [lmap pin $argument {get_full_name $pin}]]\]"
        }
        Instance {
          return "\[get_cells [query_list [lmap instance $argument {get_full_name $instance}]]\]"
        }
        Net {
          return "\[get_nets [query_list [lmap net $argument {get_full_name $net}]]\]"
        }
      }
      error "no SDC query for objects of type $type"
    }
    if {$argument eq "" || [regexp {[\s\[\]{}"$;\\]} $argument]} {
      return [list $argument]
    }
    return $argument
  }

  # A port budget against a reference register becomes one or two plain
  # delays, the register's arrival added to an input delay and taken from
  # an output delay
  proc plain_delays {command arguments} {
    global arrivals
    set at [lsearch -exact $arguments -reference_pin]
    if {$command ni {set_input_delay set_output_delay} || $at < 0} {
      return [list $arguments]
    }
    set arguments [lreplace $arguments $at $at+1]
    set clock [get_name [get_clocks [lindex $arguments [lsearch -exact $arguments -clock]+1]]]
    set edge [expr {"-clock_fall" in $arguments ? "fall" : "rise"}]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set at [lsearch -regexp $arguments {^-(max|min)$}]
    if {$at < 0} {
      set sides {max min}
      set arguments [linsert $arguments 0 -max]
      set at 0
    } else {
      set sides [string range [lindex $arguments $at] 1 end]
    }
    set delay [lindex $arguments end-1]
    set result {}
    foreach side $sides {
      set arrival [dict get $arrivals $clock $edge $side]
      set plain [lreplace $arguments $at $at -$side]
      lappend result [lreplace $plain end-1 end-1 [format %.2f [expr {$delay + $sign * $arrival}]]]
    }
    return $result
  }

  # Comments above a call: the nearest section title in capitals, and the
  # note that opens the call's own paragraph
  set sources {}
  proc comments {site} {
    global sources
    lassign $site file line
    if {$file eq ""} {
      return {{} {}}
    }
    if {![dict exists $sources $file]} {
      set handle [open $file]
      dict set sources $file [split [read $handle] "\n"]
      close $handle
    }
    set lines [dict get $sources $file]
    set title ""
    set note {}
    set in_paragraph 1
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
      set text [string trim [lindex $lines $index]]
      if {$text eq ""} {
        set in_paragraph 0
        continue
      }
      if {![string match #* $text]} {
        if {[llength $note]} {
          set in_paragraph 0
        }
        continue
      }
      if {[regexp {^#\s*([A-Z0-9 ,]+)$} $text -> title]} {
        break
      }
      if {$in_paragraph} {
        set note [linsert $note 0 $text]
      }
    }
    return [list $title $note]
  }

  set out [open $views/rma_$mode.sdc w]
  puts $out "# Generated by flow/views.tcl (make views) from constraints/rma_$mode.sdc and the final layout. Do not edit."
  puts $out "# Times are in ps and loads in fF. The port budgets count from the mean clock arrival at the block's"
  puts $out "# registers, added here as a plain number: the late arrival at SS in a -max delay and the early arrival"
  puts $out "# at FF in a -min delay. Setup at SS and hold at FF are therefore as sign-off times them, except on an"
  puts $out "# output reached across clocks under set_max_delay -ignore_clock_latency, where the flow's budget leaves"
  puts $out "# the arrival out and the plain number keeps it."
  puts $out "#"
  puts $out [format "#   %-10s %-6s %12s %12s" clock edge "SS late" "FF early"]
  dict for {clock edges} $arrivals {
    dict for {edge sides} $edges {
      puts $out [format "#   %-10s %-6s %12.2f %12.2f" $clock $edge [dict get $sides max] [dict get $sides min]]
    }
  }

  set title ""
  set note {}
  set clocks_done 0
  foreach call $calls {
    lassign $call command arguments site
    lassign [comments $site] call_title call_note
    if {!$clocks_done && $command ni {create_clock create_generated_clock set_clock_uncertainty}} {
      puts $out "\n# The budgets count from the arrival on the block's own clock trees"
      puts $out "set_propagated_clock \[all_clocks\]"
      set clocks_done 1
    }
    if {$call_title ne $title} {
      puts $out "\n# $call_title"
      set title $call_title
      set note {}
    }
    if {$call_note ne $note} {
      if {[llength $call_note]} {
        puts $out [join $call_note "\n"]
      }
      set note $call_note
    }
    foreach plain [plain_delays $command $arguments] {
      puts $out [join [concat $command [lmap argument $plain {argument_text $argument}]]]
    }
  }
  close $out
  exit
}

source [file join [file dirname [info script]] setup.tcl]
load_stage final/rma_final

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/rma.lef
  exit
}

# NETLIST
# Taps and fill carry no signal and are left out
if {$view eq "netlist"} {
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $views/rma.v
  exit
}

error "no view $view"
