# Bank timing and area report

source flow/bank/bank.tcl
set stage [expr {[info exists ::env(BANK_STAGE)] ? $::env(BANK_STAGE) : "3_3_place"}]
set mode [expr {[info exists ::env(BANK_MODE)] ? $::env(BANK_MODE) : "func"}]
set corner [expr {[info exists ::env(BANK_CORNER)] ? $::env(BANK_CORNER) : "SS"}]
read_asap7_libs $corner $macros
read_db $build/$stage.odb
set_bank_rc
stage_step {read_sdc_strict constraints/tl1_bank_$mode.sdc}
estimate_parasitics -placement

puts "report: $stage, mode $mode, corner $corner, placement parasitics, ideal clock"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count cells by kind, and utilization as cells, taps and macros over the core.
set block [ord::get_db_block]
set kinds {logic flops gates buffers taps macros}
set counts [dict create]
set areas [dict create]
foreach kind $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
set flavours [dict create R 0 L 0 SL 0]
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match TAPCELL* $name] && [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[regexp {^(SDF|DFF)} $name]} {
    set kind flops
  } elseif {[string match ICG* $name]} {
    set kind gates
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffers
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * double([$master getHeight]) / $micron / $micron}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]
set total 0.0
foreach kind $kinds {
  puts [format "report: %-8s %6d cells %9.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  set total [expr {$total + [dict get $areas $kind]}]
}
puts [format "report: utilization %.1f%% of a %.1f um2 core" [expr {100.0 * $total / $core_area}] $core_area]

# Count cells other than taps by flavour, against the specification's SLVT share.
set standard [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
puts [format "report: flavours RVT %d LVT %d SLVT %d, SLVT %.1f%% of %d cells" \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
  [expr {100.0 * [dict get $flavours SL] / $standard}] $standard]
