# one mode and one corner per session, so that no other corner's delays leak into the model
source flow/corner_libraries.tcl
read_db $::env(ROUTED_DB)

# The constraints without their driving cells, which would count the port's driver into every
# arc of the model.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(FLOW_DIR)/final.spef

set name $::env(DESIGN_TOP)_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)
write_timing_model -library_name $name $::env(HANDOFF_DIR)/$name.lib
