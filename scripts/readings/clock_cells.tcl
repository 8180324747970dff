set platform $::env(FLOW_HOME)/platforms/asap7

# TYPICAL VIEWS
# Sign-off measures power at the typical corner, so the loads are read there
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach lib [glob $::env(READING_MACRO_LIB)/*.lib] {
  read_liberty $lib
}
read_db $::env(READING_ODB)
read_spef $::env(READING_SPEF)
set scene [sta::cmd_scene]

# CLOCK NETWORK
# Every cell reached from a clock port through buffers, inverters and the
# clock pins of the gates, with the depth in buffers and inverters
set block [ord::get_db_block]
set out [open $::env(READING_OUT) w]
puts $out "instance\tmaster\tclock\trole\tdepth\tnet\tsinks\tpin_cap\twire_cap\tregister_cap\tmacro_cap\tgate_cap\tdummy_cap"
foreach port {clk apb_pclk tap_tck} {
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        set role [expr {[regexp {_copy_\d+$} $name] ? "gate copy" : "gate"}]
        set next $depth
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        set next [expr {$depth + 1}]
        switch -regexp -- $name {
          {^clk_(root|trunk|tap|registers|gates)_buffer} { set role trunk }
          {^(clk_registers|apb_pclk)_delay_} { set role "branch delay" }
          {^macro_clock_buffer} { set role "macro clock buffer" }
          {^clkload} { set role "dummy load" }
          default { set role tree }
        }
      } else {
        continue
      }
      set sinks 0
      set pin_cap 0.0
      set wire_cap 0.0
      set register_cap 0.0
      set macro_cap 0.0
      set gate_cap 0.0
      set dummy_cap 0.0
      set net_name ""
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_master [[$load getInst] getMaster]
          set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
          set cap [[[sta::find_pin $load_name] liberty_port] capacitance $scene max]
          if {[$load_master isBlock]} {
            set macro_cap [expr {$macro_cap + $cap}]
          } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$load_master getName]]} {
            set register_cap [expr {$register_cap + $cap}]
          } elseif {[string match ICG* [$load_master getName]]} {
            set gate_cap [expr {$gate_cap + $cap}]
          } elseif {[string match clkload* [[$load getInst] getName]]} {
            set dummy_cap [expr {$dummy_cap + $cap}]
          }
        }
        set net_name [$output getName]
        set sinks [expr {[llength [$output getITerms]] - 1}]
        set sta_net [sta::find_net $net_name]
        set pin_cap [$sta_net pin_capacitance $scene max]
        set wire_cap [$sta_net wire_capacitance $scene max]
        lappend queue [list $output $next]
      }
      puts $out [format "%s\t%s\t%s\t%s\t%d\t%s\t%d\t%.6g\t%.6g\t%.6g\t%.6g\t%.6g\t%.6g" $name $master $port $role $next \
        $net_name $sinks $pin_cap $wire_cap $register_cap $macro_cap $gate_cap $dummy_cap]
    }
  }
}
close $out
