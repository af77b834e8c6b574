# Top fill, final views and report

source flow/top/load.tcl
read_top_corners
read_db $top_build/$::env(TOP_FINAL_SOURCE).odb
set block [ord::get_db_block]
set_top_rc

# Fill every free site with plain filler of each flavour
# Decap cells placed after routing can break spacing to the wires, so none are used.
set fillers {}
foreach flavour $asap7_flavours {
  set suffix [string map {SLVT SL LVT L RVT R} $flavour]
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
stage_step {check_placement -verbose}
global_connect
stage_step {check_supplies}
check_register_file_clocks

# Write the database, the DEF and the netlists
# The netlist without fill and taps is the one that simulation and equivalence read.
write_db $top_build/final.odb
write_def $top_build/final.def
write_verilog $top_build/final.v
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $top_build/final_logic.v

# Extract parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_build/final.spef
foreach corner $top_corners {
  read_spef -corner $corner $top_build/final.spef
}

# Time the routed top
set ::clock_tree_built 1
stage_step {read_sdc_strict constraints/tl1_top_func.sdc}
set_propagated_clock [all_clocks]
report_top_slack final
report_taps final
foreach corner $top_corners {
  puts "Timing: worst setup and hold paths at $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Count cells by kind
# Hold buffers are the repair's hold* cells, counted against the specification's 10% of cell area.
set kinds {logic flops gates buffers hold clock taps fill}
foreach kind $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[string match FILLER* $name]} {
    set kind fill
  } elseif {[regexp {^(SDF|DFF)} $name]} {
    set kind flops
  } elseif {[string match ICG* $name]} {
    set kind gates
  } elseif {[string match hold* [$inst getName]]} {
    set kind hold
  } elseif {[regexp {^(clkbuf|clk_|delaybuf)} [$inst getName]]} {
    set kind clock
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffers
  } else {
    set kind logic
  }
  if {$kind ni {taps fill} && [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { dict incr flavours $flavour }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set cell_area 0.0
set cell_count 0
foreach kind $kinds {
  puts [format "Cells: %-8s %6d cells %9.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ni {taps fill}} {
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
    incr cell_count [dict get $counts $kind]
  }
}
set standard [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
puts [format "Cells: %d cells, %.1f um2 without taps and fill, hold buffers %.1f%% of that area" \
  $cell_count $cell_area [expr {100.0 * [dict get $areas hold] / $cell_area}]]
puts [format "Cells: flavours RVT %d LVT %d SLVT %d, SLVT %.1f%% of %d cells" \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
  [expr {100.0 * [dict get $flavours SL] / $standard}] $standard]
