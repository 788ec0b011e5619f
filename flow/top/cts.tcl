source flow/common/load.tcl
source flow/common/report.tcl
source flow/top/clock_tree.tcl
source flow/top/scan_stitch.tcl

read_db $build/4_place.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(RESIZE_DONT_USE)

# The platform's clock wire estimate (51 ohm/um) is for thin layers. The tree
# routes on M4 to M7, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCKS OFF
# The tree builder would put the tiles and the result buffers on a macro tree
# of their own, balanced coarsely against the registers. Their clock pins are
# taken off the net here and joined again once the register tree is built.
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tsa_tile"} {
    lappend tiles $inst
  } elseif {[string match fakeram* $master]} {
    lappend srams $inst
  } else {
    continue
  }
  [$inst findITerm clk] disconnect
}

# TRUNK AND BRANCHES
# clk enters at the south edge under the keep-out. A buffer beside the port
# drives one just south of the keep-out, and that one drives a buffer in the
# middle of the spine, where three branches start: the free-running
# registers, the clock gates and the tiles. A gated register is clocked
# through its gate and two or three more buffers (70 to 135 ps at SS), so with
# the gates and the free-running registers on one tree the gated ones came
# 100 ps late.
# On a tree of their own the gates are clocked early by that much. The tree
# builder moves the first two branch buffers to the roots of their trees.
proc clock_pin_xy {inst} {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  return [list $x $y]
}
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set keepout_y ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] < $port_x && $port_x < [$box xMax]} {
    set keepout_y [$box yMin]
  }
}
if {$keepout_y eq ""} {
  error "no keep-out above the clk port"
}
set spine_y [expr {([lindex [clock_pin_xy [$block findInst u_tile0]] 1] + [lindex [clock_pin_xy [$block findInst u_tile2]] 1]) / 2}]
set centre_x [mean [lmap tile $tiles {lindex [clock_pin_xy $tile] 0}]]
set trunk_net [clock_buffer trunk $port_net $port_x [expr {[$port_box yMax] + 2 * $dbu}]]
set trunk_net [clock_buffer keepout $trunk_net $port_x [expr {$keepout_y - 3 * $dbu}]]
set spine_net [clock_buffer spine $trunk_net $centre_x $spine_y]
set free_net [clock_buffer free $spine_net $centre_x $spine_y]
set gates_net [clock_buffer gates $spine_net $centre_x $spine_y]
set tile_net [clock_buffer tiles $spine_net $centre_x $spine_y]
set gates {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $gates_net
    lappend gates $inst
  } elseif {[is_flop $inst]} {
    $iterm disconnect
    $iterm connect $free_net
  }
}

# Each gated net is listed, or it gets no tree.
set roots [list [$free_net getName] [$gates_net getName] pclk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend roots [[[$inst findITerm GCLK] getNet] getName]
  }
}

# REGISTER TREES
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -no_insertion_delay -clk_nets [join $roots " "]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# LONG LEAVES
# Sink clustering can give a leaf a register far from the rest: one tree
# buffer stood 81 um from one of its flops, which saw 70 ps of clock slew at
# TT against 60 (run top-route). A sink more than 40 um from its leaf buffer
# moves to the nearest leaf of the same tree, and a leaf buffer whose sinks
# still reach further moves to their median. A tree here is what the builder
# made below one root, so that no sink changes branch.
proc tree_root {net} {
  while {[set driver [net_driver $net]] ne "" && [regexp {^clkbuf_(leaf_)?[0-9]} [$driver getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}
proc leaf_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_flop $load] || [string match ICG* [[$load getMaster] getName]]} {
      lappend sinks $iterm
    } elseif {![string match clkload* [$load getName]]} {
      return ""
    }
  }
  return $sinks
}
proc distance {iterm inst} {
  lassign [$iterm getAvgXY] found x y
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] && [llength [leaf_sinks $inst]]} {
    dict lappend leaves [tree_root [[$inst findITerm A] getNet]] $inst
  }
}
set reach [expr {40 * $dbu}]
set rehung 0
dict for {root buffers} $leaves {
  foreach buffer $buffers {
    foreach iterm [leaf_sinks $buffer] {
      set far [distance $iterm $buffer]
      if {$far <= $reach} {
        continue
      }
      set best $buffer
      foreach other $buffers {
        if {[distance $iterm $other] < [distance $iterm $best]} {
          set best $other
        }
      }
      if {$best ne $buffer && [distance $iterm $best] < $far - 10 * $dbu} {
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        incr rehung
      }
    }
  }
}
set moved 0
dict for {root buffers} $leaves {
  foreach buffer $buffers {
    set sinks [leaf_sinks $buffer]
    if {![llength $sinks] || [tcl::mathfunc::max {*}[lmap iterm $sinks {distance $iterm $buffer}]] <= $reach} {
      continue
    }
    set middle [expr {[llength $sinks] / 2}]
    set x [lindex [lsort -integer [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]] $middle]
    set y [lindex [lsort -integer [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]] $middle]
    $buffer setLocation $x $y
    incr moved
  }
}
puts "long leaves: $rehung sinks moved to a nearer leaf, $moved leaf buffers moved to their sinks"

# SINGLE SINKS
# The builder gives a cluster of one sink no leaf buffer, so that register
# hangs on a branch net and arrives a leaf stage early: a fill-router
# register of release 1.0 came 37 ps ahead of the port mean. A register on a
# net that also drives clock buffers moves to the nearest leaf of its tree.
set single 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set loads {}
  set branch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
      if {[string match clkbuf* [[$iterm getInst] getName]]} {
        set branch 1
      }
    }
  }
  if {!$branch} {
    continue
  }
  set root [tree_root $net]
  if {![dict exists $leaves $root]} {
    continue
  }
  foreach load $loads {
    if {![is_flop $load]} {
      continue
    }
    set iterm [$load findITerm CLK]
    set best ""
    foreach leaf [dict get $leaves $root] {
      if {$best eq "" || [distance $iterm $leaf] < [distance $iterm $best]} {
        set best $leaf
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr single
  }
}
puts "single sinks: $single registers moved from a branch net to a leaf"
estimate_parasitics -placement
sta::worst_slack_cmd max

# TILE CLOCKS
# The tiles' clock pins sit in the middle of their spine edges. The tile
# branch drives one buffer between u_tile0 and u_tile2 and one between u_tile1
# and u_tile3, each of which clocks its pair.
foreach side {west east} pair {{u_tile0 u_tile2} {u_tile1 u_tile3}} {
  set insts [lmap name $pair {$block findInst $name}]
  set x [mean [lmap inst $insts {lindex [clock_pin_xy $inst] 0}]]
  set net [clock_buffer tile_$side $tile_net $x $spine_y]
  foreach inst $insts {
    [$inst findITerm clk] connect $net
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# REGISTERS ALIGNED
# The gates' own trees differ by up to 65 ps with their sizes, and the
# free-running tree's leaves by 60 ps, so the flops spread over 100 ps.
# Each gate and each free-running leaf buffer is a group, timed by the mean
# arrival at its flops. A group more than 15 ps after the flops' 90th
# percentile moves up its tree. Every earlier group then gets buffers ahead
# of its gate or leaf buffer, one a round, until it is within 15 ps of it.
set groups {}
foreach gate $gates {
  set flops [tree_flops [[$gate findITerm GCLK] getNet]]
  if {[llength $flops]} {
    lappend groups [list [$gate findITerm CLK] $flops]
  }
}
set leaves {}
foreach flop [tree_flops $free_net] {
  set driver [net_driver [[$flop findITerm CLK] getNet]]
  if {$driver ne "" && [string match clkbuf_leaf* [$driver getName]]} {
    dict lappend leaves $driver $flop
  }
}
dict for {leaf flops} $leaves {
  lappend groups [list [$leaf findITerm A] $flops]
}
set times [lsort -real [concat {*}[lmap group $groups {lmap flop [lindex $group 1] {pin_arrival $flop CLK}}]]]
set target [lindex $times [expr {int(0.9 * [llength $times])}]]
puts [format "register groups %d, flops %d, 90th percentile %.1f ps" [llength $groups] [llength $times] $target]

proc group_mean {group} {
  return [mean [lmap flop [lindex $group 1] {pin_arrival $flop CLK}]]
}
set moves {}
foreach group $groups {
  set late [expr {[group_mean $group] - $target}]
  if {$late > 15} {
    set iterm [lindex $group 0]
    set net [$iterm getNet]
    lappend moves [list $iterm $net [expr {[lindex [tree_above $net] 0 1] - $late}]]
  }
}
foreach move $moves {
  lassign $move iterm net time
  hang $iterm $net $time
}
puts "groups moved up their tree: [llength $moves]"
estimate_parasitics -placement
sta::worst_slack_cmd max

# A round pads each early group once, at the highest net of the tree under
# which every group is at least 25 ps early, or else ahead of the group
# itself. A buffer inserted there drives all of the net's loads.
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
set padding 0
for {set round 0} {$round < 8} {incr round} {
  set early {}
  set least {}
  foreach group $groups {
    set deficit [expr {$target - [group_mean $group]}]
    set path [lmap entry [tree_above [[lindex $group 0] getNet]] {lindex $entry 0}]
    if {$deficit > 15} {
      lappend early [list [lindex $group 0] $path]
    }
    foreach net $path {
      if {![dict exists $least $net] || $deficit < [dict get $least $net]} {
        dict set least $net $deficit
      }
    }
  }
  if {![llength $early]} {
    break
  }
  set nets {}
  set pins {}
  foreach entry $early {
    lassign $entry iterm path
    set chosen ""
    foreach net [lreverse $path] {
      if {[dict get $least $net] >= 25} {
        set chosen $net
        break
      }
    }
    if {$chosen ne ""} {
      dict set nets $chosen 1
    } else {
      lappend pins $iterm
    }
  }
  set points {}
  foreach net [dict keys $nets] {
    lappend points [list [load_pins $net] [net_driver $net]]
  }
  foreach iterm $pins {
    set inst [$iterm getInst]
    lappend points [list [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $inst]
  }
  foreach point $points {
    lassign $point loads near
    set location [lmap value [$near getLocation] {expr {$value / double($dbu)}}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -location $location \
      -buffer_name clkbuf_pad_$padding -net_name clknet_pad_$padding
    incr padding
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts "round $round: [llength $early] groups early, padded at [dict size $nets] nets and [llength $pins] groups"
}
puts "padding buffers: $padding"

# BRANCH BALANCE
# A tile's registers are clocked its own insertion delay (the clock tree path
# in its slow view) after its clock pin. Whichever of the tiles and the top's
# flops comes early gets one more buffer ahead of its branch, until the two
# meet within half a buffer's delay.
set insertion [tile_insertion [lindex [lsearch -inline -all $::env(MACRO_LIBS_SS) *tsa_tile*] 0]]
set step 30.0
for {set round 0} {$round < 8} {incr round} {
  set flop_mean [mean [lmap entry [dict get [clock_groups] flops] {lindex $entry 1}]]
  set tile_mean [expr {[mean [lmap tile $tiles {pin_arrival $tile clk}]] + $insertion}]
  puts [format "round %d: tiles' registers %.1f ps, flops %.1f ps" $round $tile_mean $flop_mean]
  if {abs($tile_mean - $flop_mean) < $step / 2} {
    break
  }
  if {$tile_mean < $flop_mean} {
    set branches tiles
  } else {
    set branches {free gates}
  }
  foreach branch $branches {
    set root [$block findInst clkbuf_$branch]
    set location [lmap value [$root getLocation] {expr {$value / double($dbu)}}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins clkbuf_$branch/A] -location $location \
      -buffer_name clkbuf_${branch}_delay_$round -net_name clknet_${branch}_delay_$round
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# RESULT BUFFERS
# The SRAM inputs need 50 ps of hold, derated by a tenth, and missed it by
# 14 ps at FF with ideal clocks, so the SRAMs are clocked 60 ps ahead of the
# flops' mean. Each gets a clock buffer of its own in the channel beside its
# clock pin (25 fF), fed from the free-running clock buffer nearby whose
# arrival fits best, within 30 um if one there is within 15 ps, else within
# 50 or 80 um. A far tap would bring a slow edge over a long wire. The
# buffer's own delay is measured once it is in place, and the tap chosen again.
proc free_running {net} {
  set above [tree_above $net]
  set top [lindex $above end 0]
  set driver [net_driver $top]
  return [expr {$driver ne "" && [llength [[[$driver findITerm A] getNet] getBTerms]]}]
}
set taps {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [string match clkbuf* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {[free_running $net]} {
      lappend taps [list $net {*}[$inst getLocation]]
    }
  }
}
proc nearest_tap {taps x y target} {
  foreach radius {30 50 80} {
    set best ""
    foreach entry $taps {
      lassign $entry net tap_x tap_y
      if {abs($tap_x - $x) + abs($tap_y - $y) > $radius * 1000} {
        continue
      }
      set time [pin_arrival [net_driver $net] Y]
      if {$best eq "" || abs($time - $target) < abs([lindex $best 1] - $target)} {
        set best [list $net $time]
      }
    }
    if {$best ne "" && abs([lindex $best 1] - $target) < 15} {
      break
    }
  }
  return $best
}
set flop_mean [mean [lmap entry [dict get [clock_groups] flops] {lindex $entry 1}]]
set index 0
foreach sram $srams {
  lassign [[$sram findITerm clk] getAvgXY] found x y
  set box [$sram getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$box xMax] + $dbu}]
  }
  set delay 30.0
  set tap [nearest_tap $taps $x $y [expr {$flop_mean - 60 - $delay}]]
  set net [clock_buffer sram_$index [lindex $tap 0] $x $y]
  [$sram findITerm clk] connect $net
  set buffer [$block findInst clkbuf_sram_$index]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set delay [expr {[pin_arrival $sram clk] - [pin_arrival $buffer A]}]
  set tap [nearest_tap $taps $x $y [expr {$flop_mean - 60 - $delay}]]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $tap 0]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "%s on clkbuf_sram_%d from %s: %.1f ps, flops %.1f ps" \
    [$sram getName] $index [[lindex $tap 0] getName] [pin_arrival $sram clk] $flop_mean]
  incr index
}

# SCAN ORDER
# Chains were stitched by location before the tree was built. Taken again
# leaf by leaf, latest first, a chain steps from a later clock to an earlier
# one, so the shift paths need hold buffers only within a leaf.
proc flop_arrival {flop} {
  return [pin_arrival $flop CLK]
}
top_scan_reorder $reports/5_cts_scan_chains.txt flop_arrival

set_propagated_clock [all_clocks]
global_connect
detailed_placement

# TIMING REPAIR
# The port budgets count from the mean register arrival, so the SDC is read
# again now that the tree is built. The flow's own mode leaves scan_en free,
# so the shift paths get hold repair too. The hold margin covers the SRAM
# views, which are typical only, and the hold that the tiles lose in flat
# timing.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage 5_cts_unrepaired
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
# No optimize_mirroring here either (see the placement stage): it mirrored
# one flop differently in two builds from the same placed database.
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 5_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt

top_scan_trace $reports/5_cts_scan.txt
global_connect
write_db $build/5_cts.odb
write_verilog $build/5_cts.v
