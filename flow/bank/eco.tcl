# Bank timing ECO on the routed database

source flow/bank/bank.tcl
source flow/bank/corners.tcl
read_bank_corners
read_db $build/5_2_route.odb
set_bank_rc
set_asap7_dont_use
set ::clock_tree_built 1
stage_step {read_sdc_strict constraints/tl1_bank_func.sdc}
set_propagated_clock [all_clocks]

# Extract the routed wires, and give both corners the one set of parasitics that the
# kit's rules give.
file mkdir $build/reports
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/5_2_route.spef
foreach corner $bank_corners {
  read_spef -corner $corner $build/5_2_route.spef
}
report_bank_slack routed

# BANK_ECO_REPAIR=0 leaves the routed database as it is and only fills it.
set repair [expr {[info exists ::env(BANK_ECO_REPAIR)] ? $::env(BANK_ECO_REPAIR) : 1}]
if {$repair} {
  # Note every cell's master and place, to find the nets that the repair touches.
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # Repair slew and load on the extracted wires. scan_en is freed for it, because under its
  # case analysis no slew reaches the scan flip-flops, whose long scan_en wires missed the
  # 0.32 ns limit at sign-off (run bank-route-2).
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -verbose
  set_case_analysis 0 [get_ports scan_en]

  # Repair hold at FF and setup at SS on the extracted wires, then legalize the new cells.
  repair_timing -setup -setup_margin 0 -verbose
  repair_timing -hold -hold_margin 3 -verbose
  detailed_placement
  stage_step {check_placement -verbose}

  # Drop the wires of every net on a new, resized or moved cell, so the router redoes them.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  set dropped 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  puts "eco: [dict size $touched] nets touched, $dropped wires dropped"
  global_route -end_incremental -congestion_report_file $build/reports/5_3_eco_congestion.rpt

  # Route the touched nets again.
  detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
  set report [open $build/reports/5_3_eco_drc.rpt]
  puts "eco: [llength [regexp -all -inline -line {^violation type} [read $report]]] DRC markers after the ECO route"
  close $report
}

# Fill every free site with plain filler of each flavour in use, because decap cells
# placed after routing can break spacing to the wires.
set fillers {}
foreach flavour $asap7_flavours {
  set suffix [string index $flavour 0]
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
stage_step {check_placement -verbose}
global_connect
stage_step {check_supplies}
report_design_area

# Rename every net that shares its name with a cell, which a netlist reader rejects.
# Databases whose tree predates the tree stage's own net names have such nets.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from cells"

write_db $build/final.odb
write_def $build/final.def

# timing on the extracted wires
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $bank_corners {
  read_spef -corner $corner $build/final.spef
}
report_bank_slack final
report_insertion final
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v
