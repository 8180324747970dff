source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_fast_corner
load_stage route/1_global
set ::clock_tree_built 1
read_sdc $root/constraints/rma_flow.sdc
set_routing_layers -signal $signal_layers -clock $signal_layers
if {![grt::have_routes]} {
  error "route/1_global.odb holds no global route"
}

# DETAILED ROUTE
# The router's markers are written after every pass, and its database too,
# as route/passes/drt_iterN.odb: it writes 2_detail.odb only when it ends,
# and on this design a pass takes 15 to 55 minutes, so a run that has to
# stop early still leaves a routed database to judge. The pass count comes
# from make (RMA_DROUTE_PASSES); the router numbers its last pass from 0.
set violations $build/route/drc.rpt
file mkdir $build/route/passes
detailed_route_debug -snapshot_dir $build/route/passes
set_debug_level DRT snapshot 1
detailed_route -output_drc $violations -drc_report_iter_step 1 \
  -droute_end_iter [expr {$::env(RMA_DROUTE_PASSES) - 1}] -verbose 1
set markers [drc_count $violations]
puts "detailed route: $markers markers"
write_db $build/route/2_detail.odb

extract_corners $build/route/rma.spef
puts "detailed route"
report_clock_arrivals {clk apb_pclk}
report_corners
report_design_area
report_wire_length -summary -detailed_route
