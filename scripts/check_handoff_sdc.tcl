# PORT SLACKS
# Worst slack at each port: an input's over every path from it, an output's
# over the paths that its own clock launches. A crossing that set_max_delay
# -ignore_clock_latency bounds leaves the clock arrival out of a port budget
# with a reference register but keeps it in a plain number, so outputs
# reached across clocks are listed apart as crossings.
proc port_slacks {side} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  set found {port {} crossing {}}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      dict set found port $name [get_property $port slack_$side]
    }
  }
  foreach clock [all_clocks] {
    foreach end [find_timing_paths -from $clock -to [all_outputs] -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set capture [get_name [get_property $end endpoint_clock]]
      set kind [expr {$capture eq [get_name $clock] ? "port" : "crossing"}]
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $found $kind $name] || $slack < [dict get $found $kind $name]} {
        dict set found $kind $name $slack
      }
    }
  }
  return $found
}

# The flow sources this file for port_slacks alone
if {![info exists ::env(RMA_CHECK_SDC)]} {
  return
}

set build $::env(RMA_FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set views $build/views
set mode $::env(RMA_MODE)
set corner $::env(RMA_CORNER)
set sdc $::env(RMA_CHECK_SDC)
set kit_corner [dict get {slow SS fast FF} $corner]
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]

# Largest difference in ps between a slack under the hand-off SDC and under
# the flow's constraints. Both sessions time the same netlist and SPEF, so
# only the SDC's rounding to 0.01 ps should separate them.
set tolerance 0.5

# HAND-OFF VIEWS
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $views/rma.v
link_design rma

# CONSTRAINTS
# Any message while the SDC is read fails the check, an unmatched object above all
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$status} {
  append messages "Error: $message\n"
}
read_spef $views/rma.spef

# Recovery, removal and clock-gating checks are timed as at sign-off
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# FLOW FIGURES
set reference {port {} crossing {}}
set file [open $build/views_work/arrival_${mode}_$corner.tsv]
foreach line [split [read $file] "\n"] {
  lassign [split $line "\t"] kind name line_side slack
  if {$kind eq "worst" && $name eq $side} {
    dict set reference worst $line_side
  } elseif {$kind in {port crossing} && $line_side eq $side} {
    dict set reference $kind $name $slack
  }
}
close $file
if {![dict exists $reference worst] || ![dict size [dict get $reference port]]} {
  error "no $check figures in arrival_${mode}_$corner.tsv"
}

# COMPARISON
# Unconstrained ports read INF, and only match INF
proc finite {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

proc difference {first second} {
  if {[finite $first] && [finite $second]} {
    return [expr {abs($first - $second)}]
  }
  expr {$first eq $second ? 0.0 : "Inf"}
}

set failures {}
foreach line [split [string trim $messages] "\n"] {
  if {$line ne ""} {
    lappend failures "message: $line"
  }
}

set flow_worst [dict get $reference worst]
set handoff_worst [format %.3f [worst_slack -$side]]
if {[difference $flow_worst $handoff_worst] > $tolerance} {
  lappend failures "worst $check slack $handoff_worst ps against $flow_worst ps"
}

set handoff [port_slacks $side]
set largest {port 0.0 crossing 0.0}
set differing {port {} crossing {}}
foreach kind {port crossing} {
  set names [lsort -unique [concat [dict keys [dict get $reference $kind]] [dict keys [dict get $handoff $kind]]]]
  foreach name $names {
    set flow_slack [expr {[dict exists $reference $kind $name] ? [dict get $reference $kind $name] : "none"}]
    set handoff_slack [expr {[dict exists $handoff $kind $name] ? [dict get $handoff $kind $name] : "none"}]
    set apart [difference $flow_slack $handoff_slack]
    if {$apart > $tolerance} {
      dict lappend differing $kind "  $kind $name $check slack $handoff_slack ps against $flow_slack ps"
    }
    if {[finite $flow_slack] && [finite $handoff_slack] && $apart > [dict get $largest $kind]} {
      dict set largest $kind $apart
    }
  }
}

puts [format "mode %-8s %s %-5s worst: flow %9.2f ps, hand-off %9.2f ps; %d ports, largest difference %.2f ps" \
  $mode $kit_corner $check $flow_worst $handoff_worst [dict size [dict get $reference port]] [dict get $largest port]]
foreach failure $failures {
  puts "  $failure"
}
foreach line [dict get $differing port] {
  puts $line
}

# Outputs reached across clocks are reported, not judged
set crossings [dict get $differing crossing]
if {[llength $crossings]} {
  puts [format "  %d outputs reached across clocks differ, by up to %.2f ps" [llength $crossings] [dict get $largest crossing]]
  puts [join [lrange $crossings 0 4] "\n"]
}

if {[llength $failures] || [llength [dict get $differing port]]} {
  puts "HANDOFF SDC FAIL $mode $kit_corner: [llength [dict get $differing port]] ports and [llength $failures] other findings"
  exit 1
}
puts "HANDOFF SDC PASS $mode $kit_corner"
