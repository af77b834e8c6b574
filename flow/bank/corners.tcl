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

# Print how far the port registers are clocked from the mean register arrival at each corner.
proc report_port_skew {label flops} {
  global bank_corners
  sta::worst_slack_cmd max
  foreach corner $bank_corners {
    set times {}
    foreach pin [all_registers -clock_pins] {
      lappend times [clock_arrival $pin $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set over 0
    foreach flop $flops {
      set pin [get_pins [sta::get_full_name [sta::find_instance [$flop getName]]]/CLK]
      set offset [expr {[clock_arrival $pin $corner] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      if {abs($offset) > 30.0} {
        incr over
      }
    }
    puts [format "port skew: %s %s %d port registers, worst %+.1f ps from the mean %.1f ps, %d beyond 30 ps" \
      $label $corner [llength $flops] $worst $mean $over]
  }
}

# Print the hold buffers' share of the standard-cell area, counted as the targets script counts it.
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron) / $micron}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "hold buffers: %d, %.1f of %.1f um2 (%.1f%%)" $hold_cells $hold_area $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]
}
