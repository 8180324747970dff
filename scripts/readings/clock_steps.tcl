source $::env(RMA_ROOT)/flow/setup.tcl
source $::env(RMA_ROOT)/flow/corners.tcl
source $::env(RMA_ROOT)/flow/eco_clock.tcl

# ROUTED DATABASE
# Loaded as the first ECO round loads it, with the typical corner for the
# clock-pin slew and the route stage's extracted wires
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
load_stage route/2_detail
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement
foreach scene {slow fast typ} {
  read_spef -corner $scene $build/route/rma.spef
}
read_sdc $root/constraints/rma_flow.sdc
report_corners

# CLOCK STEPS
# The first ECO round's steps alone, without its repairs or routing
repair_clock_tree
report_clock_pins 60

# PORT REGISTERS AT EVERY CORNER
lassign [::clock_arrival::measure clk] name pins means
set over 0
set earliest 0
set latest 0
dict for {pin corners} $pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![dict exists $::port_registers [$inst getName]]} continue
  set offsets [lmap {scene time} $corners {sta::time_sta_ui [expr {$time - [dict get $means $scene]}]}]
  set earliest [expr {min($earliest, [tcl::mathfunc::min {*}$offsets])}]
  set latest [expr {max($latest, [tcl::mathfunc::max {*}$offsets])}]
  if {[tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] > 44.45} {
    incr over
  }
}
puts [format "port registers over 44.45 ps at some corner: %d, earliest %.1f ps, latest %.1f ps" $over $earliest $latest]
report_clock_arrivals clk
report_corners
