# Flat timing of the top and its banks

source flow/common/checks.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set bank_spef $::env(FLAT_BANK_SPEF)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/tl1_top_$mode.sdc"}]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set misses 0

# Stop the session on anything that keeps a section from being measured.
proc stop {message} {
  puts "flat: ERROR $message"
  exit 1
}

proc judge {name figure limit relation} {
  set met [expr "$figure $relation $limit"]
  puts [format "flat: target %-26s %9.1f ps, limit %s %.1f ps, %s" $name $figure $relation $limit \
    [expr {$met ? "PASS" : "MISS"}]]
  if {!$met} {
    incr ::misses
  }
}

if {$mode ni {func shift} || $corner ni {SS TT FF}} {
  stop "mode $mode or corner $corner is not one of func, shift and SS, TT, FF"
}
foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef $sdc] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
puts "flat: mode $mode, corner $corner"
puts "flat: top $top_netlist with $top_spef"
puts "flat: banks $bank_netlist with $bank_spef"
sta::set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 3}]

# Find the cell flavours that the two netlists use
set flavours {}
foreach netlist [list $top_netlist $bank_netlist] {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  foreach {flavour suffix} {RVT R LVT L SLVT SL} {
    if {[string first "_ASAP7_75t_$suffix " $text] >= 0 && $flavour ni $flavours} {
      lappend flavours $flavour
    }
  }
}
unset text
if {![llength $flavours]} {
  stop "the netlists use no ASAP7 standard cell"
}

# Read the corner's Liberty and the macros' one view
source scripts/timing_common.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [asap7_liberty_files $corner $flavours]
set macros {fakeram7_64x28 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}
foreach macro $macros {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  if {![file readable $library] || [catch {read_liberty $library} message]} {
    stop "cannot read $library"
  }
}
puts "flat: [llength $libraries] Liberty files at $corner, flavours $flavours"

# Link the top with the bank's netlist in place of its abstract
if {[catch {
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design tl1_top
} message]} {
  stop "link: $message"
}
foreach bank $banks {
  set instance [get_cells -quiet $bank]
  if {![llength $instance] || [get_property $instance ref_name] ne "tl1_bank" || ![get_property $instance is_hierarchical]} {
    stop "$bank is not a linked tl1_bank netlist"
  }
}

# Accept an instance without a timing view only when it connects to nothing, as taps and fillers do.
set boxes 0
foreach instance [get_cells -hierarchical -quiet *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq "NULL"
      && [llength [get_pins -quiet -of_objects $instance]]} {
    incr boxes
    if {$boxes <= 5} {
      puts "flat: [get_full_name $instance] ([get_property $instance ref_name]) has no Liberty cell"
    }
  }
}
if {$boxes} {
  stop "$boxes instances have no timing view"
}
puts "flat: linked tl1_top with [llength $banks] bank netlists"

# Annotate the top's nets, then each bank's own
if {[catch {
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
} message]} {
  stop "parasitics: $message"
}

# Accept an unannotated driver only when it drives nothing, such as a spare adder output.
if {[catch {check_annotation} message]} {
  stop $message
}
puts "flat: every loaded net annotated"

# Read the top's constraints with the tree built
set ::clock_tree_built 1
if {[catch {read_sdc_strict $sdc} message]} {
  stop $message
}
set_propagated_clock [all_clocks]

# Move the shift mode's scan_en of 1 from the port to the scan flip-flops' SE pins. OpenSTA
# passes no rising edge through a clock gate whose SE is held at 1, which would leave every
# register behind a gate unclocked, so the gates' SE pins are left free instead.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*" *] \
    -filter "lib_pin_name == SE"]
  if {![llength $scan_enables]} {
    stop "no scan flip-flop SE pins found"
  }
  set_case_analysis 1 $scan_enables
  puts "flat: scan_en held at 1 on [llength $scan_enables] scan flip-flops, clock gates left free"
}

# The banks' SRAM macros have one view for every corner, so they take twice the cell
# derate here, as in the bank's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]
puts "flat: $sdc read, clocks propagated"

# Report slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "flat: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns]

# Measure each tap at the cells that the bank's clock pin drives
set taps {}
foreach bank $banks {
  set arrival ""
  foreach pin [get_pins -quiet -of_objects [get_nets $bank/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set time [clock_arrival $pin]
    if {$time ne "" && ($arrival eq "" || $time > $arrival)} {
      set arrival $time
    }
  }
  if {$arrival eq ""} {
    stop "no clock arrival behind $bank/clk"
  }
  dict set taps $bank $arrival
  puts [format "flat: tap %s %.1f ps" $bank $arrival]
}
set tap_times [dict values $taps]
set tap_spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]

# Measure every flip-flop and macro clock pin, banks and top alike
set flops {}
set macro_times {}
set register_arrival {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set cell [get_property $instance ref_name]
  if {[string match ICG* $cell]} continue
  set time [clock_arrival $pin]
  if {$time eq ""} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "flat: no propagated clock arrival at [get_full_name $pin]"
    }
    continue
  }
  dict set register_arrival [get_full_name $instance] $time
  if {$cell in $macros} {
    lappend macro_times $time
  } else {
    lappend flops $time
  }
}
if {$unclocked || ![llength $flops] || ![llength $macro_times]} {
  stop "$unclocked clock pins without a propagated arrival, [llength $flops] flip-flops, [llength $macro_times] macros"
}
foreach {kind times} [list flip-flops $flops macros $macro_times] {
  puts [format "flat: %s %d clock pins, %.1f to %.1f ps, mean %.1f ps" $kind [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
set insertion [tcl::mathfunc::max {*}$flops {*}$macro_times]
set skew [expr {[tcl::mathfunc::max {*}$flops {*}$macro_times] - [tcl::mathfunc::min {*}$flops {*}$macro_times]}]

# Report the worst endpoints
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# Report the worst paths into and out of the banks
set into_banks {}
set out_of_banks {}
foreach pin [get_pins -quiet [lmap bank $banks {string cat $bank /*}]] {
  if {[string match */clk [get_full_name $pin]]} continue
  if {[get_property $pin direction] eq "input"} {
    lappend into_banks $pin
  } else {
    lappend out_of_banks $pin
  }
}
if {![llength $into_banks] || ![llength $out_of_banks]} {
  stop "no bank boundary pins found"
}
set check [expr {$corner eq "SS" ? "max" : "min"}]
foreach {direction pins} [list "into the banks" $into_banks "out of the banks" $out_of_banks] {
  puts "flat: worst $check paths $direction"
  report_checks -path_delay $check -through $pins -group_path_count 10 -format end
  report_checks -path_delay $check -through $pins -fields {slew cap fanout} -digits 1
}

# Find the registers on the two sides of each bank boundary pin. The top's ports count as
# no register, and a bank pin with no register on one side is left out.
proc side_arrivals {pins} {
  set times {}
  foreach pin $pins {
    if {[string first / [get_full_name $pin]] < 0} continue
    set instance [get_cells -quiet -of_objects $pin]
    if {[llength $instance] != 1} {
      stop "[get_full_name $pin] belongs to [llength $instance] instances"
    }
    set name [get_full_name $instance]
    if {[dict exists $::register_arrival $name]} {
      lappend times [dict get $::register_arrival $name]
    }
  }
  return $times
}

set window 0.0
set window_pin ""
set window_pairs 0
foreach pin [concat $into_banks $out_of_banks] {
  set launch [side_arrivals [get_fanin -flat -startpoints_only -to $pin]]
  set capture [side_arrivals [get_fanout -flat -endpoints_only -from $pin]]
  if {![llength $launch] || ![llength $capture]} continue
  incr window_pairs
  set launch_min [tcl::mathfunc::min {*}$launch]
  set launch_max [tcl::mathfunc::max {*}$launch]
  set capture_min [tcl::mathfunc::min {*}$capture]
  set capture_max [tcl::mathfunc::max {*}$capture]
  set gap [expr {max($launch_max - $capture_min, $capture_max - $launch_min)}]
  if {$gap > $window} {
    set window $gap
    set window_pin [format "%s (launch %.1f to %.1f ps, capture %.1f to %.1f ps)" [get_full_name $pin] \
      $launch_min $launch_max $capture_min $capture_max]
  }
}
if {!$window_pairs} {
  stop "no bank boundary pin has registers on both sides"
}
puts [format "flat: boundary window %.1f ps over %d bank pins, widest at %s" $window $window_pairs $window_pin]

# Judge setup and the tree at the slow corner, hold at the slow and fast ones, and the
# boundary window at every corner
judge "boundary window ($corner)" $window 30.0 <=
if {$corner in {SS FF}} {
  judge "hold WNS ($mode $corner)" $hold_wns 0.0 >=
}
if {$corner eq "SS"} {
  judge "setup WNS ($mode)" $setup_wns 0.0 >=
  judge "tap spread" $tap_spread 10.0 <=
  judge "insertion delay" $insertion 595.0 <=
  judge "skew over registers and macros" $skew 100.0 <=
} else {
  puts [format "flat: tap spread %.1f ps, insertion %.1f ps, skew %.1f ps at %s (not judged)" $tap_spread $insertion \
    $skew $corner]
}
if {$misses} {
  puts "flat: $mode $corner missed $misses targets"
  exit 1
}
puts "flat: $mode $corner met every target"
