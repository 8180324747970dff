source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_fast_corner
load_stage cts/2_repair
set ::clock_tree_built 1
read_sdc $root/constraints/rma_flow.sdc

# LAYERS
# Clock nets take M2 to M7 like signals. Held to M4 to M7, the tree's short
# nets detoured round the crowded lower layers and the latest register came
# 150 ps later at global route (649 against 497 ps); held to M6 and M7,
# M7 overflowed (1,642 gcells after three rounds). The trunk's long runs
# still go to M6 where there is room, which the report below shows.
set_routing_layers -signal $signal_layers -clock $signal_layers

# The lower layers keep more of their tracks back, since pin access and the
# grid's via stacks crowd them. R2's global route, with half of M2 and 40%
# of M3 kept back, showed no overflow at 55% and 50% use, yet two thirds of
# the detailed router's markers were on M2 and M3 in the dense logic. Keeping
# back 65% of M2, 55% of M3 and 40% of M4 on R2's placement still routes
# without overflow and moves the long nets to M5 to M7 (M5 from 19% to 32%,
# M7 from 6% to 11%), which have room. Over the macros M6 is the only
# horizontal layer left, and the grid's sparse M6 and M7 straps are counted
# as blockages anyway, so a tenth is kept back there.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.40
set_global_routing_layer_adjustment M5 0.30
set_global_routing_layer_adjustment M6-M7 0.10

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow
set congestion $build/route/congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
  write_db $build/route/1_global_failed.odb
  error "global route overflows, see $congestion: $message"
}

report_wire_length -global_route -verbose -net [get_nets {clk_spine clk_trunk_* clk_tap_*}]

estimate_parasitics -global_routing
puts "global route"
report_clock_arrivals {clk apb_pclk}
report_corners

# REPAIR ON GLOBAL ROUTES
# Slew and load with scan_en free: held at 0 by the functional case
# analysis, its nets were left alone and reached 1.9 ns at the scan flops'
# SE pins. Then setup on the routes' parasitics. Hold waits for the ECO
# stage and the extracted wires: here every hold buffer reroutes its nets
# globally, and with the padded rows the repair of 2,179 endpoints had not
# finished one pass after 35 minutes (run E3). The design is routed again
# from scratch afterwards: within an incremental route the timing repair
# stopped on a corrupt edge count (GRT-0229, usage 65535).
# Both repairs keep a margin for the global route that follows and for the
# extracted wires: in R6, 393 pins still missed slew after the second global
# route, 591 at sign-off (worst 741 ps against 320), and setup went from
# +0.04 ps at the repair to -139.5 ps after the second global route and
# -114.3 ps at sign-off.
puts "slew violations before the repair: [sta::max_slew_violation_count]"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
read_sdc $root/constraints/rma_flow.sdc
repair_timing -setup -repair_tns 100 -setup_margin 20
detailed_placement
check_placement -verbose
global_connect
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
  write_db $build/route/1_global_failed.odb
  error "global route after the repair overflows, see $congestion: $message"
}
write_db $build/route/1_global.odb

estimate_parasitics -global_routing
puts "global route, after the repair"
puts "slew violations: [sta::max_slew_violation_count]"
report_clock_arrivals {clk apb_pclk}
report_corners
report_design_area

# ANTENNAS
# The kit's technology LEF states no antenna rule, so the check should find
# nothing; a violation stops the stage, since the kit has no diode to repair it.
set antennas [check_antennas -report_file $build/route/antennas.rpt]
if {![string is integer -strict $antennas]} {
  error "the antenna check gave no count"
}
if {$antennas} {
  error "$antennas nets break antenna rules, see $build/route/antennas.rpt"
}
