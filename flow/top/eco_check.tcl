set_thread_count $::env(THREADS)
source flow/top/eco_nets.tcl

# The router's checker keeps the design that it read first, so each check of
# route_and_check runs in a session of its own.
read_db $::env(ECO_CHECK_DB)
set file [open $::env(ECO_CHECK_NETS)]
set routing [split [string trim [read $file]] \n]
close $file
check_routed_nets [ord::get_db_block] $routing $::env(ECO_CHECK_REPORT)
