# Top views and paths

source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

set top_build $::env(TOP_BUILD)
set bank_views $::env(TOP_BANK_VIEWS)
set platform_dir $asap7_dir
set register_files {fakeregfile_64x64 fakeregfile_128x64}
file mkdir $top_build

# Read the slow corner
read_asap7_libs SS $register_files
read_liberty $bank_views/tl1_bank_SS.lib

# Stop a stage that cannot produce its database
proc stop_stage {message} {
  puts "ERROR: $message"
  exit 1
}
