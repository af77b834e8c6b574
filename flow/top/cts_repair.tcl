# Top repair after the clock tree

source flow/top/load.tcl
read_top_corners
read_db $top_build/4_1_cts.odb
set_top_rc
set_asap7_dont_use

# Estimate clock wires as the tree stage does
# The tree is balanced with this estimate. Repair estimates every net again as it starts, so an estimate of its own for the H-tree would be lost here, and the H-tree's rule scales its resistance instead.
set_wire_rc -clock -resistance 3.79e-2 -capacitance 2.08e-1

# Budget the ports from the tree's mean arrival
set ::clock_tree_built 1
stage_step {read_sdc_strict constraints/tl1_top_func.sdc}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_taps tree
report_top_slack tree

# Keep repair off the clock tree's cells
# Setup repair swapped seven BUFx12f and four BUFx4 of the trunk and the arms to LVT (run top-clock-1), which moved the taps 18 ps and the own registers 38 ps apart from the balance that the tree stage had made.
# The cells are freed again after repair, because global_connect skips a cell that is not to be touched.
# The clock gates stay free, so that repair can buffer an enable that drives the split gates, and the list of cells that synthesis may not use keeps repair from resizing them.
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clk_|clkbuf|clkload|delaybuf)} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend clock_cells $inst
  }
}
puts "Repair: [llength $clock_cells] clock tree cells kept as they are"

# Repair setup at SS, then hold at both corners
# Setup repair takes only the worst 5% of the failing endpoints, because the crossbar's credit paths stall it for hours otherwise.
# The hold margin leaves room for the flat timing, which reads hold across the bank boundary a few ps worse than the views, and hold buffers stop at the specification's 10% share.
# Setup repair keeps to LVT cells, as synthesis does, and hold repair may take RVT buffers,
# which need fewer cells for the same delay.
set_dont_use {*_ASAP7_75t_R}
repair_timing -setup -setup_margin 10 -repair_tns 5 -max_iterations 300 -verbose
unset_dont_use {*_ASAP7_75t_R}
set_asap7_dont_use
if {[catch {repair_timing -hold -hold_margin 6 -max_buffer_percent 10 -verbose} message]} {
  puts "WARNING: hold repair stopped: $message"
}
report_top_slack repaired
foreach inst $clock_cells { $inst setDoNotTouch 0 }

# Legalise
detailed_placement -max_displacement {2000 400}
optimize_mirroring
stage_step {check_placement -verbose}
global_connect
stage_step {check_supplies}

estimate_parasitics -placement
report_top_slack legalized
puts [format "Electrical: legalized %d pins over the slew limit, %d over the capacitance limit, %d over the fanout limit" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_design_area

write_db $top_build/4_2_cts_repair.odb
