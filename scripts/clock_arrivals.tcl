# CLOCK ARRIVALS AT THE REGISTERS
# One corner of the hand-off netlist and SPEF under the func hand-off SDC,
# with sign-off's 5% early and late derates. A register's arrival is taken
# midway between its early and late rising arrivals, as sign-off takes its
# mean, and each clock's registers are summarized by their earliest, mean
# and latest arrival.
set views $::env(RMA_VIEWS)
set corner $::env(RMA_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x32 fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $views/rma.v
link_design rma
read_spef $views/rma.spef
read_sdc $views/rma_func.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05

puts "corner\tclock\tregisters\tearliest_ps\tmean_ps\tlatest_ps\tspread_ps\tearliest_pin\tlatest_pin"
foreach clock {clk apb_pclk tap_tck} {
  set count 0
  set untimed 0
  set sum 0.0
  set earliest Inf
  set latest -Inf
  # A register's active edge reaches its clock pin as the later transition
  # for falling-edge registers (the TAP's) and as the earlier one for the
  # rest, whether or not the cell inverts its clock
  foreach edge {rise fall} {
    set edge_time [sta::time_sta_ui [[get_clocks $clock] time $edge]]
    set pick [dict get {rise min fall max} $edge]
    set registers [all_registers -${edge}_clock $clock -edge_triggered]
    foreach pin [get_pins -quiet -of_objects $registers -filter "is_clock"] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      set early_fall [get_property $pin arrival_min_fall]
      set late_fall [get_property $pin arrival_max_fall]
      if {![string is double -strict $early] || ![string is double -strict $late]
          || ![string is double -strict $early_fall] || ![string is double -strict $late_fall]} {
        incr untimed
        continue
      }
      set early [tcl::mathfunc::$pick $early $early_fall]
      set late [tcl::mathfunc::$pick $late $late_fall]
      set arrival [expr {($early + $late) / 2.0 - $edge_time}]
      incr count
      set sum [expr {$sum + $arrival}]
      if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
      }
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
      }
    }
  }
  if {$count == 0 || $untimed > 0} {
    error "$clock: $untimed register clock pins without an arrival, $count with one"
  }
  puts [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" $corner $clock $count \
    $earliest [expr {$sum / $count}] $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]
}
