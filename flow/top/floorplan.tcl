source flow/common/load.tcl
source flow/common/report.tcl
source flow/common/scan.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# SIZES BY QUERY
set tile_master [$db findMaster tsa_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set buffer_master [$db findMaster fakeram_256x128]
set buffer_width [um [$buffer_master getWidth]]
set buffer_height [um [$buffer_master getHeight]]

# DIE
# The spine carries every west-to-east net, since the tiles leave no
# horizontal signal layer above them. About 729 nets cross its busiest point,
# and a 40 um band holds 833 M4 and 625 M6 tracks, so they take half.
set spine 40.0

# The tiles carry no pins on their sides, so the channel between u_tile2 and
# u_tile3 needs only the 2 um halos and a few rows for clock and repair buffers.
set north_channel 10.0

# Between u_tile0 and u_tile1 the 20 um monitor keep-out leaves a 5 um lane on
# either side for the command and APB buses that run north to the spine.
set keepout 20.0
set lane 5.0
set south_channel [expr {$keepout + 2 * $lane}]

# The result buffers stand east of u_tile1, 4 um from it and from the east edge,
# with a 12 um channel between the pin edges of each facing pair.
set buffer_gap 4.0
set buffer_channel 12.0

# The die is rounded up to whole sites and rows.
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_width [expr {2 * $tile_width + $south_channel + 2 * $buffer_gap + 2 * $buffer_width + $buffer_channel}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $tile_height + $spine) / $row_height) * $row_height}]

# A margin of two rows keeps the outer rails and their vias inside the die.
set margin [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)
puts "die $die_width x $die_height um, tile $tile_width x $tile_height um"

# TILES
# The lower tiles are mirrored so that their pins face north to the spine.
set west $margin
set south $margin
set north_row [expr {$south + $core_height - $tile_height}]
set spine_low [expr {$south + $tile_height}]
place_macro -macro_name u_tile0 -location [list $west $south] -orientation MX
place_macro -macro_name u_tile1 -location [list [expr {$west + $tile_width + $south_channel}] $south] -orientation MX
place_macro -macro_name u_tile2 -location [list $west $north_row] -orientation R0
place_macro -macro_name u_tile3 -location [list [expr {$west + $tile_width + $north_channel}] $north_row] -orientation R0

# RESULT BUFFERS
# Lanes 0 and 1 stand south of the spine and lanes 2 and 3 north of it, each
# pair facing across the channel (MY on the west, R0 on the east), so the spine
# runs on between the pairs to the egress pins.
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers] != 4} {
  error "expected 4 result buffers, found [llength $buffers]"
}
set buffer_west [expr {$west + 2 * $tile_width + $south_channel + $buffer_gap}]
set buffer_east [expr {$buffer_west + $buffer_width + $buffer_channel}]
set buffer_low [expr {$spine_low - $buffer_height}]
set places [list \
  [list $buffer_west $buffer_low MY] [list $buffer_east $buffer_low R0] \
  [list $buffer_west $north_row MY] [list $buffer_east $north_row R0]]
foreach name [lsort -dictionary $buffers] place $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# MONITOR KEEP-OUT
# The tile's banks (fakeram7_256x32, 42 um tall) stand one high along its far
# edge, and its band of spine-side logic is 36 um deep, so its array lies
# between the two. In the mirrored lower row the far edge is the south edge,
# and the keep-out is centred on the array band, in the middle of the channel.
set bank_height 42.0
set tile_band 36.0
set keepout_x [expr {$west + $tile_width + $lane}]
set keepout_y [expr {$south + ($bank_height + $tile_height - $tile_band - $keepout) / 2}]
set keepout_box [list [dbu $keepout_x] [dbu $keepout_y] [dbu [expr {$keepout_x + $keepout}]] [dbu [expr {$keepout_y + $keepout}]]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}
puts "keep-out $keepout_x $keepout_y [expr {$keepout_x + $keepout}] [expr {$keepout_y + $keepout}]"

# ROWS AND TAPS
# cut_rows sees only macros, so the rows under the keep-out are split here, or
# taps and fill would land in it. The keep-out gets the 2 um halo of the macros,
# since pdngen trims the rails that pass close to its obstructions.
set halo 2.0
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_x1 [expr {$keepout_x1 - [dbu $halo]}]
set keepout_y1 [expr {$keepout_y1 - [dbu $halo]}]
set keepout_x2 [expr {$keepout_x2 + [dbu $halo]}]
set keepout_y2 [expr {$keepout_y2 + [dbu $halo]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y2 || [$box yMax] <= $keepout_y1} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set west_sites [expr {($keepout_x1 - [$box xMin]) / $step}]
  set east_start [expr {[$box xMin] + (($keepout_x2 - [$box xMin] + $step - 1) / $step) * $step}]
  set east_sites [expr {([$box xMax] - $east_start) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
  odb::dbRow_create $block ${name}_east $row_site $east_start [$box yMin] $orient HORIZONTAL $east_sites $step
}
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Ingress on the west and egress on the east, both within the spine; command,
# APB, clocks, resets and test on the south, within the keep-out channel.
set_io_pin_constraint -region left:[expr {$spine_low + 2}]-[expr {$north_row - 2}] -pin_names [get_ports s_axis_*]
set_io_pin_constraint -region right:[expr {$spine_low + 2}]-[expr {$north_row - 2}] -pin_names [get_ports m_axis_*]
set channel_west [expr {$west + $tile_width}]
set south_pins [get_ports {cmd_* apb_* rst_n presetn test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -region bottom:[expr {$channel_west + 1}]-[expr {$channel_west + $south_channel - 1}] -pin_names $south_pins

# clk enters under the keep-out and pclk beside it to the east.
set clock_x [expr {$channel_west + $south_channel / 2}]
set pclk_x [expr {$clock_x + $keepout / 2}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.4} -force_to_die_boundary
place_pin -pin_name pclk -layer M5 -location [list $pclk_x 0] -pin_size {0.024 0.4} -force_to_die_boundary

# The clock tree gives the pclk net a non-default rule with twice the M5
# spacing, and the router holds the pin to it too. The other pins are kept
# 0.5 um from both clock pins, because cmd_data[20] and [21], one track either
# side of pclk, held a spacing marker through the last 18 passes of detailed
# route (run top-route-marker).
set clock_clearance 0.5
set clock_exclusions {}
foreach x [list $clock_x $pclk_x] {
  lappend clock_exclusions -exclude bottom:[expr {$x - $clock_clearance}]-[expr {$x + $clock_clearance}]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks {*}$clock_exclusions

# SCAN FLOPS
scan_swap $reports/scan_swap.txt

# CHECKPOINT
write_db $build/2_floorplan.odb
report_stage 2_floorplan
