# Bank port buffers and electrical repair

source flow/bank/bank.tcl
read_asap7_libs SS $macros
read_db $build/3_1_global_place.odb
set_bank_rc
set_asap7_dont_use
stage_step {read_sdc_strict constraints/tl1_bank_func.sdc}

# Free scan_en here, so that repair buffers its net to every scan flop; the placer
# saw it held, as in the functional mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Buffer every port, so that each is driven or loaded by one cell next to its pin.
buffer_ports -inputs -buffer_cell BUFx4f_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_L

# Take each output's driving chain to LVT: the port buffer, an inverter or buffer ahead of it,
# and the flip-flop that starts it. The swaps keep every footprint. On bank-route-9's routed
# bank they brought the outputs 37 to 61 ps earlier at SS, and the top's worst paths start
# at the banks' outputs (run top-congestion-9).
proc lvt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} twin]} {
    return 0
  }
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "resize: no LVT twin $twin of $name"
  }
  $inst swapMaster $twin_master
  return 1
}
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return NULL
}
set swapped 0
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getSigType] in {POWER GROUND}} continue
  set inst NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  for {set depth 0} {$inst ne "NULL" && $depth < 3} {incr depth} {
    incr swapped [lvt_twin $inst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} break
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [driver_of $iterm]
      }
    }
    set inst $next
  }
}
puts "resize: $swapped cells on the output paths swapped to LVT"

# slew, capacitance and fanout
repair_design
report_design_area

write_db $build/3_2_resize.odb
