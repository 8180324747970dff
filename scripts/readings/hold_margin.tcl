source $::env(RMA_ROOT)/flow/setup.tcl
source $::env(RMA_ROOT)/flow/corners.tcl

# FINAL DATABASE
# Loaded as the finish stage reports it: extracted wires first, then the
# flow's functional constraints
read_fast_corner
load_stage final/rma_final
foreach scene {slow fast} {
  read_spef -corner $scene $build/final/rma_final.spef
}
set ::clock_tree_built 1
read_sdc $root/constraints/rma_flow.sdc

# HOLD ENDPOINTS UNDER THE MARGIN
# Counted by register or macro group, with bit indices folded
set margin [expr {[info exists ::env(RMA_HOLD_MARGIN)] ? $::env(RMA_HOLD_MARGIN) : 10}]
foreach scene {fast slow} {
  set paths [find_timing_paths -path_delay min -scene $scene -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max $margin]
  set groups [dict create]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    regsub {/[^/]*$} $endpoint {} instance
    dict incr groups [regsub -all {\[[0-9]+\]} $instance {[*]}]
  }
  puts "hold under $margin ps at $scene: [llength $paths] endpoints"
  foreach {group count} [lsort -integer -decreasing -stride 2 -index 1 $groups] {
    puts "  $count $group"
  }
}
