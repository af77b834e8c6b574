# Amarante-TL1 top, functional mode

set tl1_top_mode func
source [file join [file dirname [file normalize [info script]]] tl1_top.sdc]
