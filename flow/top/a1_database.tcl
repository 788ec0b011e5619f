source flow/common/load.tcl
source flow/common/report.tcl

# A0 TOP WITH THE A1 TILE
# The routed A0 top is read from its DEF against the A1 tile's abstract, so
# that the tile instances take the A1 master. Nothing is placed or routed.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(A1_TOP_START).def
# The kit's layer and via resistances, which the A0 stages set before they
# wrote their databases. A technology read from the LEF has none for the
# vias, and extraction then gave the clock tree 11 ps less delay at SS than
# the A0 top's own extraction of the same routing.
source $::env(RC_TCL)

# CHECKPOINT
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# REPORTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
