source $::env(RMA_ROOT)/flow/setup.tcl
source $::env(RMA_ROOT)/flow/corners.tcl

# FINAL DATABASE
# Loaded as the flow's stage report loads it: both corners, the extracted
# wires read before the SDC and again after it
read_fast_corner
load_stage final/rma_final
set ::clock_tree_built 1
set spef $build/final/rma_final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
read_sdc $root/constraints/rma_func.sdc
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
report_corners
