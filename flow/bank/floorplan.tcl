# Bank floorplan

source flow/bank/bank.tcl

# netlist
read_asap7_lefs $macros
read_asap7_libs SS $macros
read_verilog $build/synth/1_synth.v
link_design tl1_bank

# Size the bank for 52% utilization once routed. Placement alone already gave 3,120 um2
# of cells and taps beside the 5,969 um2 of macros; the tree, timing repair and hold
# buffers are allowed about 650 um2 more, so 9,740 um2 at 52% needs 18,730 um2 of core.
# An outline of 137.16 um square (508 rows of 0.27 um, 2,540 sites of 0.054 um) gives
# 18,740 um2, with one row left free at the south and north edges, where the outer rails
# could not reach the M5 straps.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 137.16 137.16} \
  -core_area {0 0.27 137.16 136.89}
source $asap7_dir/openRoad/make_tracks.tcl

# scan flops
stage_step {scan_swap_flops scan_en}

write_db $build/2_1_floorplan.odb
