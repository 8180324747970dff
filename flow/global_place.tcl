source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan/6_scan
read_sdc $root/constraints/rma_flow.sdc

# PORT BUFFERS
# Every port that switches gets a buffer of its own. The synthesis buffers
# go and repair rebuilds the trees on placed wires; the scan enable tree stays.
set scan_enable_buffers [get_cells scan_enable_*]
set_dont_touch $scan_enable_buffers
remove_buffers
unset_dont_touch $scan_enable_buffers
buffer_ports

# FANOUT
# Gain-based buffering splits the wide nets before placement, so that the
# placer's repair does not rebuild them pin by pin.
repair_design -pre_placement

# GLOBAL PLACEMENT
# The placer reserves two sites a side, one more than the legalizer keeps,
# so that legalization moves few cells. The padded cells fill about 63% of
# the free core, above the density asked for, so the placer takes that
# figure as its target and spreads the cells evenly. A density screen over
# the outstanding-request table, where R2 left half of its router markers,
# did not lower the markers of the first detailed-route pass and slowed the
# second (run R4), so the table keeps the density that the placer gives it.
set density 0.55
global_placement -timing_driven -routability_driven -density $density -pad_left 2 -pad_right 2

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# New buffers and tie cells onto the supplies
global_connect

write_db $build/place/1_global.odb
