set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(RMA_FLOW_BUILD)
set root $::env(RMA_ROOT)
set macro_masters {fakeram7_256x32 fakeram_256x128 fakeram7_64x256}

set_thread_count $::env(NUM_CORES)

# SLOW CORNER VIEWS
source $platform/liberty_suppressions.tcl
# Standard cells first, so that the session's units are ps and fF
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

proc read_physical_views {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

proc prepare_design {} {
  global platform signal_layers clock_layers
  # Fractional drives crowd pin access, DFFHQx4 has no scan twin, and clock
  # gates come only from the RTL's wrapper.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

  source $platform/setRC.tcl
  # Clock wires are estimated on M5, where the trunk and the tree run
  set_wire_rc -clock -layer M5
  # The kit gives M8 and M9 no resistance, which stops the grid checks. The
  # values are the extraction rules'; the grid's capacitance is never used.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # A free site on each side of every cell leaves the router a way from the
  # M1 pins to M2. Without it, R2 ended its second detailed-route pass with
  # 1,296 end-of-line and 347 spacing markers on M2 between abutting cells.
  set_placement_padding -global -left 1 -right 1
}

proc load_stage {name} {
  global build
  read_db $build/$name.odb
  prepare_design
}
