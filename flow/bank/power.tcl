# Bank taps and power grid

source flow/bank/bank.tcl
read_asap7_libs SS $macros
read_db $build/2_2_macros.odb

# Cut the rows around the macros, leaving a 1.5 um keep-out at the sides for pin
# access and four rows above and below, and tap every row segment within 25 um.
set tap_cell TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $asap7_flavours 0]]
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 1.512 \
  -halo_width_y 1.08

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run the rails on M1 and M2 and straps on M5 and M6 every 5.4 um. The M6 straps are
# the bank's supply pins, which the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros' M4 supply pins to M5 straps every 1.08 um over them.
# The macros' M4 rails are only 0.096 um wide, so with the core straps alone (5.4 um) the
# middle of a tag macro dropped 10 mV (1.6%) along its rails (run bank-route-2).
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros \
  -orient {R0 MY} -halo {1.512 1.08 1.512 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
global_connect
stage_step {check_supplies}

write_db $build/2_3_power.odb
