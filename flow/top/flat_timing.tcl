set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(BUILD)
set tile $::env(TILE_BUILD)
set stage $::env(FLAT_STAGE)

# LIBRARIES
# The tiles are read as their routed netlists, so their SRAMs come in as
# cells too. Both SRAMs have only a typical view, which every corner shares.
foreach lib [concat $::env(LIBS_$corner) \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib] {
  read_liberty $lib
}

# NETLISTS
read_verilog $tile/6_final.v
read_verilog $top/$stage.v
link_design tsa_top

# CONSTRAINTS
# The top's own SDC in the chosen mode, with the tree built. The tiles' clock
# pins are no boundary here: clk runs on into each tile's tree.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PARASITICS
# Read after the SDC, whose loads would otherwise be timed wrongly.
read_spef $top/$stage.spef
foreach instance [get_cells -filter "ref_name == tsa_tile" *] {
  read_spef -path [get_full_name $instance] $tile/6_final.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks from the timing as it is read. Read again here, it picks
# it from the routed arrivals, as sign-off does. With the first read alone
# the A0 top of run egress-select read -10.2 ps of hold at FF from cmd_data,
# against +3.9 ps with this one.
read_sdc $::env(SDC_FILE)

# REPORT
set file $::env(REPORT_DIR)/flat_${mode}_$corner.txt
sta::redirect_file_begin $file
puts "flat timing, mode $mode, corner $corner: $top/$stage.v with $tile/6_final.v in every tile"
puts "worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
report_parasitic_annotation
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
sta::redirect_file_end

sta::redirect_file_begin $::env(REPORT_DIR)/flat_${mode}_${corner}_unannotated.txt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
