# FAST AND TYPICAL CORNERS
# Setup and hold are repaired at the slow and fast corners together. The
# scenes must exist before the database is read, and every Liberty file
# must be read before the first scene is defined, so this runs ahead of
# load_stage. The typical corner, where sign-off limits the clock-pin slew,
# joins the stages that measure it. The fakerams have one view, which
# serves every corner.
proc read_fast_corner {{with_typical 0}} {
  global platform macro_masters
  set corners [expr {$with_typical ? {FF TT} : {FF}}]
  foreach corner $corners {
    foreach vt {LVT SLVT} {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty $lib
      }
    }
  }
  set slow $macro_masters
  set fast $macro_masters
  set typical $macro_masters
  foreach lib [get_libs asap7sc7p5t_*] {
    switch -glob [$lib name] {
      *_SS_* { lappend slow [$lib name] }
      *_FF_* { lappend fast [$lib name] }
      *_TT_* { lappend typical [$lib name] }
    }
  }
  define_scene slow -mode default -liberty $slow
  define_scene fast -mode default -liberty $fast
  if {$with_typical} {
    define_scene typ -mode default -liberty $typical
  }
}

# Worst slack and total negative slack, setup and hold, at each corner in ps
proc report_corners {} {
  foreach scene {slow fast} {
    puts [format "%s corner: setup WNS %.1f TNS %.0f, hold WNS %.1f TNS %.0f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Clock arrival at the registers of each clock, at each corner in ps. The
# sign-off SDC helper measures it, which leaves the macros and gates out.
proc report_clock_arrivals {clocks} {
  foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      puts [format "%s at %s: %d registers, arrival %.1f to %.1f, mean %.1f" $clock $corner [llength $values] \
        [sta::time_sta_ui [lindex $values 0]] [sta::time_sta_ui [lindex $values end]] \
        [sta::time_sta_ui [dict get $means $corner]]]
    }
  }
}

# Parasitics of the routed wires, written once and read for each corner.
# The kit has one set of extraction rules for every corner.
proc extract_corners {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
}

# Markers in a detailed router report
proc drc_count {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
