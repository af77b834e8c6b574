# Bank floorplan

source flow/bank/bank.tcl

# netlist
read_asap7_lefs $macros
read_asap7_libs SS $macros
read_verilog $build/synth/1_synth.v
link_design tl1_bank

# Size the bank for 52% utilization once routed: 5,969 um2 of macros and about
# 3,400 um2 of cells over 133.92 um square. The core leaves one row free at the south
# and north edges, where the outer rails could not reach the M5 straps.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 133.92 133.92} \
  -core_area {0 0.27 133.92 133.65}
source $asap7_dir/openRoad/make_tracks.tcl

# scan flops
stage_step {scan_swap_flops scan_en}

write_db $build/2_1_floorplan.odb
