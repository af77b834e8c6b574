# ASAP7 views

set asap7_dir $::env(FLOW_HOME)/platforms/asap7
set asap7_flavours [expr {[info exists ::env(ASAP7_USE_VT)] ? $::env(ASAP7_USE_VT) : "RVT"}]

# Read the technology, cell and macro LEFs.
proc read_asap7_lefs {macros} {
  global asap7_dir asap7_flavours
  read_lef $asap7_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $asap7_flavours {
    read_lef $asap7_dir/lef/asap7sc7p5t_28_[string map {VT ""} $flavour]_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $asap7_dir/lef/$macro.lef
  }
}

# Read one corner's Liberty (SS, TT or FF); the fakeram macros have one view for all.
proc read_asap7_libs {corner macros} {
  global asap7_dir asap7_flavours
  set lib_dir $asap7_dir/lib/NLDM
  foreach flavour $asap7_flavours {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
}

# Keep repair off the cells that the platform bars, and off DFFHQx4, which has no scan twin.
proc set_asap7_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Load the platform's layer and wire parasitics.
proc set_asap7_rc {} {
  global asap7_dir
  source $asap7_dir/setRC.tcl
}
