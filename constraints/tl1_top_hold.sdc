# Amarante-TL1 top, hold repair in both modes

source [file join [file dirname [file normalize [info script]]] tl1_top_func.sdc]

# Free scan_en, so that one repair sees the function paths and the shift paths together.
# Held at 1 it would stop the clock at every clock gate in the timer, which then leaves
# the gated registers unclocked. Every port has a -min of 0 in both modes,
# and hold does not depend on the period, so the function file's budgets serve shift too.
unset_case_analysis [get_ports scan_en]

# scan_en is held by case analysis in both signed-off modes, so its own paths to the SE
# pins are never timed there. They are cut here only because this file frees it.
set_false_path -from [get_ports scan_en]
