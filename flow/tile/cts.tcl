source flow/common/load.tcl
source flow/common/report.tcl

read_db $build/4_place.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $::env(RESIZE_DONT_USE)

# The platform's clock wire estimate (51 ohm/um) is for thin layers. The tree
# routes on M4 to M6, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM CLOCKS OFF
# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well apart from the registers. Their clock pins are taken off the net
# here and hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# SRAM CLOCKS ON
# The ungated registers lie in the spine band and the SRAM clock pins at the
# far ends of the bank channels, 40 to 120 um away, so a leaf of the register
# tree would clock the SRAMs 80 ps after the registers and every SRAM input
# would need hold buffers. They hang instead on the root of the register tree,
# through a trunk buffer below the bank row and a buffer in each bank pair's
# channel beside its two clock pins. The SRAMs are then clocked somewhat ahead
# of the registers, which their inputs' setup slack easily allows.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set dbu [$block getDbUnitsPerMicron]
set source ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set top ""
  while {[set driver [driver_of $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set top $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$top ne "" && [llength [$net getBTerms]]} {
    set source [[$top findITerm Y] getNet]
    break
  }
}
if {$source eq ""} {
  error "no register is on the ungated tree"
}
puts "SRAM clocks from [$source getName]"

proc clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Bank pairs: clock pins less than 10 um apart
set pins {}
foreach entry $srams {
  lassign $entry sram old_net
  lassign [[$sram findITerm clk] getAvgXY] found x y
  lappend pins [list $sram $x $y]
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}
set pairs {}
foreach pin [lsort -integer -index 2 [lsort -integer -index 1 $pins]] {
  lassign $pin sram x y
  set joined 0
  for {set index 0} {$index < [llength $pairs]} {incr index} {
    lassign [lindex $pairs $index 0] other other_x other_y
    if {abs($x - $other_x) + abs($y - $other_y) < 10 * $dbu} {
      lset pairs $index [concat [lindex $pairs $index] [list $pin]]
      set joined 1
    }
  }
  if {!$joined} {
    lappend pairs [list $pin]
  }
}

# Trunk buffer 2 um below the lowest pair, at the pairs' mean x
set centres {}
foreach pair $pairs {
  set x [expr {([tcl::mathop::+ {*}[lmap pin $pair {lindex $pin 1}]]) / [llength $pair]}]
  set y [expr {([tcl::mathop::+ {*}[lmap pin $pair {lindex $pin 2}]]) / [llength $pair]}]
  lappend centres [list $x $y $pair]
}
set trunk_x [expr {([tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]]) / [llength $centres]}]
set trunk_y [expr {[tcl::mathfunc::min {*}[lmap centre $centres {lindex $centre 1}]] - 2 * $dbu}]
set trunk [clock_buffer trunk $source $trunk_x $trunk_y]

set index 0
foreach centre $centres {
  lassign $centre x y pair
  set net [clock_buffer $index $trunk $x $y]
  foreach pin $pair {
    [[lindex $pin 0] findITerm clk] connect $net
  }
  puts "[join [lmap pin $pair {[lindex $pin 0] getName}] { and }] on clknet_sram_$index"
  incr index
}

# USEFUL SKEW
# The multiplier paths from the edge registers into the product registers are
# the longest in the tile, and the builder ends the product subtree 14 ps
# ahead of the edge registers' at SS. One more buffer behind the product gate
# clocks the product registers 10 ps after them instead. The accumulate stage
# that they launch has over 100 ps to spare.
set gate [$block findInst u_mac_array.u_product_gate.u_icg]
set gated [[$gate findITerm GCLK] getNet]
set skew [odb::dbNet_create $block clknet_product_skew]
$skew setSigType CLOCK
foreach iterm [$gated getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $skew
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_product_skew]
[$buffer findITerm A] connect $gated
[$buffer findITerm Y] connect $skew
$buffer setLocation {*}[$gate getLocation]
$buffer setPlacementStatus PLACED
global_connect
detailed_placement

# TIMING REPAIR
# The port budgets count from the mean register arrival, so the SDC is read
# again now that the tree is built. The flow's own mode leaves scan_en free,
# so the shift paths get hold repair too. The hold margin covers the SRAM
# views, which are typical only, and the hold that a block loses in flat
# timing at the top.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 5_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt

write_db $build/5_cts.odb
write_verilog $build/5_cts.v
