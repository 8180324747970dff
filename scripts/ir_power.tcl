set platform $::env(FLOW_HOME)/platforms/asap7
set root $::env(RMA_ROOT)
set workload $::env(RMA_CASE)
set_thread_count $::env(NUM_CORES)

# SLOW CORNER VIEWS
# Cells at SS, 0.63 V and 100 C, where the drop is budgeted. The macros'
# copies carry no power, since each macro is counted at its figure.
source $platform/liberty_suppressions.tcl
set volts {}
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
    set stream [open $lib rb]
    if {[file extension $lib] eq ".gz"} {
      zlib push gunzip $stream
    }
    regexp {nom_voltage\s*:\s*([0-9.]+)} [read $stream 8000] -> supply
    close $stream
    lappend volts $supply
  }
}
set volts [lsort -unique $volts]
if {[llength $volts] != 1} {
  error "the slow corner's Liberty files state supplies $volts"
}

# The specification's figures, each macro accessed every cycle
set macro_figures {fakeram7_256x32 1.2e-3 fakeram_256x128 3.0e-3 fakeram7_64x256 3.0e-3}
foreach macro [dict keys $macro_figures] {
  read_liberty $::env(RMA_MACRO_LIB)/$macro.lib
}
read_db $::env(RMA_LAYOUT)

# MODE AND PARASITICS
# Both cases run in the functional constraints: the MBIST mode differs from
# them in no clock or case setting.
read_sdc $root/constraints/rma_func.sdc
source $platform/setRC.tcl
if {[info exists ::env(RMA_SPEF)]} {
  read_spef $::env(RMA_SPEF)
} else {
  estimate_parasitics -placement
}

# ACTIVITY
# Every clock toggles at its SDC period, and OpenSTA passes it through each
# clock gate at the rate of the gate's propagated enable. A case takes its
# measured activity unless the estimate is asked for by name, and a missing
# file is an error.
if {[info exists ::env(RMA_ACTIVITY)] && $::env(RMA_ACTIVITY) ne ""} {
  set activity $::env(RMA_ACTIVITY)
  if {![file isfile $activity]} {
    error "no activity file $activity for case $workload"
  }
  switch [file extension $activity] {
    .vcd {
      read_vcd -scope $::env(RMA_ACTIVITY_SCOPE) $activity
    }
    .saif {
      read_saif -scope $::env(RMA_ACTIVITY_SCOPE) $activity
    }
    .tcl {
      source $activity
    }
    default {
      error "$activity: activity must be a .vcd, .saif or .tcl file"
    }
  }

  # A scope or a name that the layout does not match leaves the pin at the
  # activity propagated from its inputs, so nearly every cell output must
  # take the file's figure. Clock pins follow their clocks instead.
  set outputs 0
  set annotated 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name !~ fakeram*"] -filter "direction == output"] {
    incr outputs
    if {[lindex [get_property $pin activity] 2] in {vcd saif user clock}} {
      incr annotated
    }
  }
  set share [expr {$outputs ? double($annotated) / $outputs : 0.0}]
  puts [format "activity %s: %d of %d cell outputs follow %s or their clocks (%.1f%%)" \
    $workload $annotated $outputs $activity [expr {100.0 * $share}]]
  if {$share < 0.95} {
    error "$activity gives only [format %.1f [expr {100.0 * $share}]]% of the cell outputs their activity under scope $::env(RMA_ACTIVITY_SCOPE)"
  }
  set source "measured: $activity"
} elseif {[info exists ::env(RMA_ACTIVITY_ESTIMATE)] && $::env(RMA_ACTIVITY_ESTIMATE)} {
  switch $workload {
    write {
      # Random payload on every input, one flit a cycle, resets held
      set_power_activity -input -activity 0.5 -duty 0.5
      set_power_activity -input_ports [get_ports {rst_n apb_presetn tap_trst_n}] -activity 0.0 -duty 1.0
      set source "ESTIMATE asked for: inputs at 0.5 toggles a cycle, resets held, propagated"
    }
    mbist {
      # Functional logic held in reset with its ports closed, so the inputs
      # are quiet and the reset holds every clock gate open. The macros'
      # read data changes about every other cycle under the checkerboard
      # and March backgrounds.
      set macro_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == output"]
      set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
      set_power_activity -input -activity 0.0 -duty 0.0
      set_power_activity -input_ports [get_ports {rst_n apb_presetn tap_trst_n}] -activity 0.0 -duty 1.0
      set_power_activity -pins $gate_enables -activity 0.0 -duty 1.0
      set_power_activity -pins $macro_outputs -activity 0.5 -duty 0.5
      set source "ESTIMATE asked for: inputs quiet, clock gates open, macro read data at 0.5 toggles a cycle, propagated"
    }
    default {
      error "unknown case $workload"
    }
  }
} else {
  error "case $workload has no activity file; give one, or ask for the estimate with RMA_ACTIVITY_ESTIMATE=1"
}

# INSTANCE POWER
# The cells' own power, and each macro's figure in place of its Liberty
set table [open $::env(RMA_POWER) w]
puts $table "# case $workload"
puts $table "# volts $volts"
puts $table "# source $source"
set logic 0.0
set macros 0.0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[dict exists $macro_figures $cell]} {
    set power [dict get $macro_figures $cell]
    set macros [expr {$macros + $power}]
  } else {
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set logic [expr {$logic + $power}]
  }
  puts $table "[[sta::sta_to_db_inst $inst] getName]\t$power"
}
close $table

# Cells alone by group, since the macros' copies carry no power
report_power -digits 4
puts [format "power %s: logic %.2f mW, macros %.2f mW, total %.2f mW (%s)" \
  $workload [expr {$logic * 1e3}] [expr {$macros * 1e3}] [expr {($logic + $macros) * 1e3}] $source]
