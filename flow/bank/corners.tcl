# Bank timing at the slow and fast corners

set bank_corners {SS FF}

# Read the slow and fast Liberty into one session, so that repair sees hold at FF
# while it keeps setup at SS. The macros have one view, read for both.
proc read_bank_corners {} {
  global asap7_dir asap7_flavours macros bank_corners
  define_corners {*}$bank_corners
  set lib_dir $asap7_dir/lib/NLDM
  foreach corner $bank_corners {
    foreach flavour $asap7_flavours {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# Print setup and hold slack at each corner, in ps.
proc report_bank_slack {label} {
  global bank_corners
  foreach corner $bank_corners {
    set scene [sta::find_scene $corner]
    puts [format "timing: %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Return the latest rising clock arrival at a pin at one corner, in ps.
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> scene] || $scene ne $corner} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Print the insertion delay to flip-flop and macro clock pins at each corner, and the skew.
proc report_insertion {label} {
  global bank_corners
  sta::worst_slack_cmd max
  foreach corner $bank_corners {
    foreach kind {flops macros} {
      set times {}
      foreach pin [all_registers -clock_pins] {
        set is_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
        if {$is_macro != ($kind eq "macros")} continue
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        error "insertion: no clock arrival at the $kind at $corner"
      }
      puts [format "insertion: %s %s %-6s %4d pins, min %.1f max %.1f mean %.1f ps" $label $corner $kind \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
  }
  report_clock_skew -setup
  report_clock_skew -hold
}
