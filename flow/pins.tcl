source flow/libraries.tcl
read_db $::env(FLOW_DIR)/2_macros.odb
read_sdc $::env(SDC_FUNC)

# places from the pin plan
source $::env(FLOW_DIR)/pins.tcl

if {![all_pins_placed]} {
  error "some ports have no place"
}

write_db $::env(FLOW_DIR)/3_pins.odb
write_def $::env(FLOW_DIR)/3_pins.def
