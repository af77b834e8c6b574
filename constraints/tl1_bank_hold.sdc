# Bank hold repair, both modes at once

source constraints/tl1_bank_func.sdc

# Free scan_en, so that repair sees the functional paths and the shift paths in one pass.
# Held at 1 it would also stop the clock at every queue entry's gate, which the timer then
# leaves unclocked.
unset_case_analysis [get_ports scan_en]

# scan_en is held constant by case analysis in both signed-off modes, so its own paths to
# the SE pins are never timed there. They are cut here only because this file frees it.
set_false_path -from [get_ports scan_en]
