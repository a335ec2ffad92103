source flow/libraries.tcl
read_db $::env(SDC_DATABASE)

# the routed database has its tree, so each port budget takes its reference pin
set ::clock_tree_built 1
read_sdc $::env(SDC_READ)

write_sdc -digits 6 $::env(SDC_WRITTEN)
