# Top extraction of the routed wires

# extract_parasitics drops the router's patches (the small shapes that meet minimum area
# and via enclosure) from the database in memory. This stage therefore writes only the
# SPEF, and the ECO stage reads it and never extracts before it writes its database.

source flow/top/load.tcl
set routed $top_build/5_2_route.odb
if {![file exists $routed]} { stop_stage "missing input $routed" }
read_db $routed

# Extract once for both corners
# The kit has one set of extraction rules.
set spef $top_build/5_2_route.spef
file delete $spef
define_process_corner -ext_model_index 0 X
stage_step {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}
stage_step {write_spef $spef}
if {![file exists $spef] || [file size $spef] == 0} { stop_stage "no parasitics written to $spef" }
puts "Extract: [file size $spef] bytes in $spef"
