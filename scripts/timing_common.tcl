# Liberty and clock arrival procs of the timing scripts

# Return the kit's Liberty files of one corner (SS, TT or FF) for the given flavours.
proc asap7_liberty_files {corner flavours} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour $flavours {
    lappend files $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# Return the latest rising clock arrival at a pin, in ps, or an empty string when none is propagated.
proc clock_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match "*^ (clock prop*" [$path tag]]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}
