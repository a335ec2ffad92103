source flow/libraries.tcl
read_db $::env(FLOW_DIR)/4_scan_swap.odb
read_sdc $::env(SDC_FUNC)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 carry the supply pins and nothing else.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing of
# the kit's rule deck, so their cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: the core's M5 straps drop onto their M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} \
  -halo $::env(MACRO_HALO) -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

file mkdir $::env(FLOW_DIR)/reports
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(FLOW_DIR)/reports/power_$net.rpt
}

write_db $::env(FLOW_DIR)/5_power.odb
write_def $::env(FLOW_DIR)/5_power.def
