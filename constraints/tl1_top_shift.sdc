# Amarante-TL1 top, scan shift

set tl1_top_mode shift
source [file join [file dirname [file normalize [info script]]] tl1_top.sdc]
