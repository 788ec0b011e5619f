source flow/common/load.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
file mkdir $build/views
write_sdc -no_timestamp $build/views/tsa_tile.sdc
