set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# TARGETS
# The specification's floorplan and scan figures. Utilization is held to
# 52% within 1.5 points, since cell area moves with every synthesis.
set utilization_target 0.52
set utilization_margin 0.015
set aspect_limit 1.3
set chain_count [dict get {tsa_tile 4 tsa_top 17} $level]
set tile_channel_limit 12.0
set keepout_size 20.0
set slvt_limit 0.25

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc item {item failed detail} {
  if {$failed} {
    puts "FAIL $item: $detail"
    incr ::failures
  } else {
    puts "PASS $item: $detail"
  }
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc first_few {names} {
  set text [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append text ", and [expr {[llength $names] - 5}] more"
  }
  return $text
}

# ROUTING LAYERS
# The top signal layer is taken from every set_routing_layers of the level's
# flow scripts and held to the top_layer of the level's limits.
set limits [open $::env(CHECK_LIMITS)]
set limit_text [read $limits]
close $limits
set top_layer ""
regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $limit_text -> top_layer
set settings {}
foreach script $::env(CHECK_FLOW) {
  set file [open $script]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+(\w+)-(\w+)} $line -> bottom top]} {
      lappend settings [list [file tail $script] $bottom $top]
    }
  }
  close $file
}
set wrong {}
foreach setting $settings {
  lassign $setting script bottom top
  if {$top ne $top_layer} {
    lappend wrong "$script sets $bottom-$top"
  }
}
set signal_layers {}
if {[llength $settings]} {
  lassign [lindex $settings 0] script bottom top
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $bottom] getRoutingLevel] &&
        [$layer getRoutingLevel] <= [[$tech findLayer $top] getRoutingLevel]} {
      lappend signal_layers [$layer getName]
    }
  }
}
if {$top_layer eq ""} {
  item "routing layers" 1 "no top_layer in $::env(CHECK_LIMITS)"
} elseif {![llength $settings]} {
  item "routing layers" 1 "no set_routing_layers -signal in $::env(CHECK_FLOW)"
} else {
  item "routing layers" [llength $wrong] \
    "[llength $settings] settings, top signal layer $top_layer expected[expr {[llength $wrong] ? ": [join $wrong {, }]" : ""}]"
}

# Signal pins may not lie above the top signal layer, which at the top leaves
# M8 and M9 to power.
set high {}
set top_level 0
if {$top_layer ne "" && [$tech findLayer $top_layer] ne "NULL"} {
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
item "pin layers" [llength $high] "signal pins at or below $top_layer[expr {[llength $high] ? ", not [first_few $high]" : ""}]"

# Signal wires may not lie above the top signal layer either. Detailed route
# takes its top layer from the makefiles, which the settings read above do not
# show, so the database's own wiring is read: every wire segment and the upper
# layer of every via of every signal net. A database without signal wiring
# (the placed tile in CI) is reported as not judged, and fails where
# CHECK_ROUTED is 1.
set decoder [odb::dbWireDecoder]
set wired 0
set used_layers [dict create]
set high_nets {}
set point_ops [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set above 0
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in $point_ops} {
      set layer [$decoder getLayer]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    dict set used_layers [$layer getRoutingLevel] [$layer getName]
    if {[$layer getRoutingLevel] > $top_level} {
      set above 1
    }
  }
  if {$above} {
    lappend high_nets [$net getName]
  }
}
set used_names [lmap routing_level [lsort -integer [dict keys $used_layers]] {dict get $used_layers $routing_level}]
if {$wired == 0 && !([info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) == 1)} {
  puts "N/A routed layers: no signal net of $database is wired, so nothing is judged"
} else {
  item "routed layers" [expr {[llength $high_nets] || $wired == 0}] \
    "$wired signal nets wired on [expr {[llength $used_names] ? [join $used_names {, }] : "no layer"}][expr {[llength $high_nets] ? ", above $top_layer: [first_few $high_nets]" : ", none above $top_layer"}]"
}

# MACROS
set macros {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend srams $inst
    }
  }
}

set outside {}
set overlapping {}
foreach first $macros {
  set box [$first getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$first getName]
  }
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    if {[overlaps $box [$second getBBox]]} {
      lappend overlapping "[$first getName] and [$second getName]"
    }
  }
}
item "macros in core" [llength $outside] "[llength $macros] macros[expr {[llength $outside] ? ", outside: [first_few $outside]" : ""}]"
item "macro overlap" [llength $overlapping] \
  "[expr {[llength $overlapping] ? [first_few $overlapping] : "no two macros overlap"}]"

set turned {}
foreach inst $srams {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
item "SRAM orientation" [llength $turned] \
  "[llength $srams] SRAMs R0 or MY[expr {[llength $turned] ? ", not [first_few $turned]" : ""}]"

# Each SRAM has its pins on one vertical edge. In front of that edge there
# must be core rows before the next macro or the core boundary, which is the
# pair's shared channel or the logic.
set blocked {}
foreach inst $srams {
  set box [$inst getBBox]
  set pins_low [$box xMax]
  set pins_high [$box xMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK}} {
      set pins_low [expr {min($pins_low, [[$iterm getBBox] xMin])}]
      set pins_high [expr {max($pins_high, [[$iterm getBBox] xMax])}]
    }
  }
  if {$pins_low - [$box xMin] <= [$box xMax] - $pins_high} {
    set edge [$box xMin]
    set reach [$core xMin]
    set side west
  } else {
    set edge [$box xMax]
    set reach [$core xMax]
    set side east
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$side eq "west" && [$other_box xMax] <= $edge && [$other_box xMax] > $reach} {
      set reach [$other_box xMax]
    }
    if {$side eq "east" && [$other_box xMin] >= $edge && [$other_box xMin] < $reach} {
      set reach [$other_box xMin]
    }
  }
  set low [expr {min($edge, $reach)}]
  set high [expr {max($edge, $reach)}]
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $high && [$row_box xMax] > $low && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      incr rows
    }
  }
  if {$rows == 0} {
    lappend blocked "[$inst getName] ([$inst getOrient], pins $side, [um [expr {$high - $low}]] um clear)"
  }
}
item "SRAM pin edges" [llength $blocked] \
  "[expr {[llength $blocked] ? "no rows in front of the pins of [first_few $blocked]" : "every SRAM faces a channel or the logic"}]"

# PORTS
proc pin_side {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side ""
      if {[$box yMin] <= [$::die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$::die yMax]} {
        set side north
      } elseif {[$box xMin] <= [$::die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$::die xMax]} {
        set side east
      }
      lappend sides $side
    }
  }
  return [lsort -unique $sides]
}

if {$level eq "tsa_tile"} {
  set sides {* south}
} else {
  set sides {
    s_axis_* west
    m_axis_* east
    cmd_* south apb_* south clk south pclk south rst_n south presetn south
    test_mode south scan_en south scan_in* south scan_out* south
  }
}
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set actual [pin_side $bterm]
  if {$expected eq ""} {
    lappend misplaced "$name (no side given)"
  } elseif {$actual ne $expected} {
    lappend misplaced "$name on [expr {$actual eq "" ? "no edge" : $actual}], not $expected"
  }
  incr count
}
item "pin sides" [llength $misplaced] "$count signal pins[expr {[llength $misplaced] ? ": [first_few $misplaced]" : " on their edges"}]"

# TILE OUTLINE
# Utilization counts logic cells and SRAMs against the core of the
# floorplan, without taps and endcaps, as the outline was derived.
if {$level eq "tsa_tile"} {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $::env(CHECK_FLOORPLAN_DB)
  set floorplan_block [[$floorplan getChip] getBlock]
  set area 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set floorplan_core [$floorplan_block getCoreArea]
  set utilization [expr {$area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
  item "utilization" [expr {abs($utilization - $utilization_target) > $utilization_margin}] \
    [format "%.1f%% at the floorplan (target %.0f%% within %.1f points)" \
      [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_margin}]]

  set aspect [expr {max([$core dx], [$core dy]) / double(min([$core dx], [$core dy]))}]
  item "aspect ratio" [expr {$aspect > $aspect_limit}] \
    [format "core %s x %s um, %.2f (at most %.1f)" [um [$core dx]] [um [$core dy]] $aspect $aspect_limit]
}

# SLVT SHARE
# Standard cells only, fill and taps aside.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells ? double($slvt_cells) / $logic_cells : 1.0}]
item "SLVT share" [expr {$logic_cells == 0 || $slvt_share > $slvt_limit}] \
  [format "%d of %d cells, %.1f%% (at most %.0f%%)" $slvt_cells $logic_cells [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]

# TOP ARRANGEMENT
if {$level eq "tsa_top"} {
  set wrong {}
  foreach {name orientation} {u_tile0 MX u_tile1 MX u_tile2 R0 u_tile3 R0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "$name missing"
    } elseif {[$inst getOrient] ne $orientation} {
      lappend wrong "$name [$inst getOrient], not $orientation"
    }
  }
  item "tile orientation" [llength $wrong] "[expr {[llength $wrong] ? [join $wrong {, }] : "u_tile0 and u_tile1 MX, u_tile2 and u_tile3 R0"}]"

  set west [$block findInst u_tile2]
  set east [$block findInst u_tile3]
  if {$west eq "NULL" || $east eq "NULL"} {
    item "tile channel" 1 "u_tile2 or u_tile3 missing"
  } else {
    set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    item "tile channel" [expr {$channel / double($dbu) > $tile_channel_limit}] \
      "[um $channel] um between u_tile2 and u_tile3 (at most $tile_channel_limit um)"
  }

  # The monitor keep-out is a hard placement blockage of 20 x 20 um in the
  # lower half, with no instance over it and an obstruction on every signal
  # layer of the flow's setting.
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box getDX] >= $keepout_size * $dbu && [$box getDY] >= $keepout_size * $dbu} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    item "keep-out" 1 "no hard placement blockage of $keepout_size x $keepout_size um"
  } else {
    set place "[um [$keepout xMin]] [um [$keepout yMin]] to [um [$keepout xMax]] [um [$keepout yMax]] um"
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    item "keep-out" [expr {[$keepout yMax] > $middle}] "$place, [expr {[$keepout yMax] > $middle ? "not " : ""}]in the lower half"

    set covering {}
    foreach inst [$block getInsts] {
      if {[overlaps [$inst getBBox] $keepout]} {
        lappend covering [$inst getName]
      }
    }
    item "keep-out clear" [llength $covering] \
      "[expr {[llength $covering] ? "over it: [first_few $covering]" : "no instance over it"}]"

    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] &&
          [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    set open {}
    foreach layer $signal_layers {
      if {$layer ni $covered} {
        lappend open $layer
      }
    }
    item "keep-out routing" [expr {[llength $open] || ![llength $signal_layers]}] \
      "[expr {[llength $open] ? "no obstruction on [join $open {, }]" : "obstructions on [join $signal_layers {, }]"}]"
  }
}

# SCAN
# Chains are followed from scan_in[k] through buffers and inverters to the SI
# of the next SDFH and on from its QN, and through a hardened tile from its
# scan_in[j] to its scan_out[j], until they reach scan_out[k].
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend loads [list flop $inst $pin]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend loads [list block $inst $pin]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm [$bterm getName]]
    }
  }
  return $loads
}

set ins {}
set outs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend ins [$bterm getName]
  }
  if {[string match scan_out* [$bterm getName]]} {
    lappend outs [$bterm getName]
  }
}
item "scan chain count" [expr {[llength $ins] != $chain_count || [llength $outs] != $chain_count}] \
  "[llength $ins] scan inputs and [llength $outs] scan outputs, $chain_count chains expected"

set broken {}
set lengths {}
set chained [dict create]
for {set chain 0} {$chain < [llength $ins]} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$end eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[$net getName] reaches [llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object pin
    switch $kind {
      port {
        set end $pin
      }
      block {
        set output [$object findITerm [string map {scan_in scan_out} $pin]]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          set end "[$object getName]/$pin has no scan output"
        } else {
          set net [$output getNet]
        }
      }
      flop {
        if {[dict exists $chained [$object getName]]} {
          set end "[$object getName] is met twice"
          break
        }
        dict set chained [$object getName] $chain
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
          set end "[$object getName]/QN is unconnected"
        }
      }
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain: $end"
  }
  lappend lengths $length
}
item "scan chains" [llength $broken] \
  "[expr {[llength $broken] ? [first_few $broken] : "every chain runs from scan_in to scan_out"}] (lengths [join $lengths {, }])"

# A spare flop is one named spare_* whose SI is tied by a spare tie cell.
# Any other scan flop must be in a chain.
proc spare_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match spare_tie_* [[$iterm getInst] getName]] &&
        [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_flop {inst} {
  return [expr {[string match spare_* [$inst getName]] && [spare_tie_net [[$inst findITerm SI] getNet]]}]
}

set missed {}
set synchronizers {}
set others {}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {[spare_flop $inst]} {
      incr spare_flops
      continue
    }
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend missed [$inst getName]
    }
  } elseif {[string match DFFASRHQN* $master]} {
    lappend synchronizers [$inst getName]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    lappend others "[$inst getName] ($master)"
  }
}
item "scan flops chained" [llength $missed] \
  "[dict size $chained] of $scan_flops SDFH in a chain, $spare_flops spare flops apart[expr {[llength $missed] ? ", not: [first_few $missed]" : ""}]"
item "flops without scan" [llength $others] \
  "[llength $synchronizers] reset synchronizer flops, out of every chain[expr {[llength $others] ? ", other flops: [first_few $others]" : ""}]"

# SPARE CELLS
# The specification's spare cells: a set of cells by kind and master, one set
# in each window of the grid that holds at least the least row area, and on
# the top's spine, and two sets beside each group of named logic. The flow
# labels each cluster's tie cell with its site (property spare_site).
set spare_set {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  inv   INVx2_ASAP7_75t_L   2
  and2  AND2x4_ASAP7_75t_L  1
  or2   OR2x4_ASAP7_75t_L   1
  ao22  AO22x2_ASAP7_75t_L  1
  flop  SDFHx1_ASAP7_75t_L  1
}
set spare_masters [dict create tie TIELOx1_ASAP7_75t_L]
set spare_counts [dict create]
foreach {kind master count} $spare_set {
  dict set spare_masters $kind $master
  dict set spare_counts $kind $count
}
lassign [dict get {tsa_tile {20.0 100.0} tsa_top {40.0 400.0}} $level] spare_pitch spare_least
set spare_reach 20.0

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set ties [dict create]
set members [dict create]
set stray {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_tie_(c\d+)$} $name -> id]} {
    dict set ties $id $inst
  } elseif {[regexp {^spare_(c\d+)_([a-z0-9]+)_\d+$} $name -> id kind]} {
    dict lappend members $id [list $kind $inst]
  } elseif {[string match spare_* $name]} {
    lappend stray $name
  }
}
set clusters [lsort -unique [concat [dict keys $ties] [dict keys $members]]]

# Labels, content and count
set labels [dict create]
set wrong {}
set totals [dict create]
set spare_area 0.0
foreach id $clusters {
  if {![dict exists $ties $id] || ![dict exists $members $id]} {
    lappend wrong "$id has no tie cell or no spare"
    continue
  }
  set tie [dict get $ties $id]
  set property [odb::dbStringProperty_find $tie spare_site]
  if {$property eq "NULL"} {
    lappend wrong "$id has no site label"
    continue
  }
  set label [$property getValue]
  dict lappend labels $label $id
  set sets [expr {$label in {grid spine} ? 1 : 2}]
  set found [dict create]
  foreach entry [concat [list [list tie $tie]] [dict get $members $id]] {
    lassign $entry kind inst
    dict incr found $kind
    dict incr totals $kind
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {![dict exists $spare_masters $kind] || [$master getName] ne [dict get $spare_masters $kind]} {
      lappend wrong "[$inst getName] is [$master getName]"
    }
  }
  dict for {kind count} $spare_counts {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != $count * $sets} {
      lappend wrong "$id ($label) has $have $kind, not [expr {$count * $sets}]"
    }
  }
}
set set_text [lmap {kind count} $spare_counts {string cat $count " " $kind}]

# Grid windows with at least the least row area, each wanting one cluster
set spare_step [expr {round($spare_pitch * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [$blockage getBBox]
  }
}
proc overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
set windows {}
for {set y0 [$core yMin]} {$y0 < [$core yMax]} {incr y0 $spare_step} {
  for {set x0 [$core xMin]} {$x0 < [$core xMax]} {incr x0 $spare_step} {
    set x1 [expr {min($x0 + $spare_step, [$core xMax])}]
    set y1 [expr {min($y0 + $spare_step, [$core yMax])}]
    set area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set piece [overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] $x0 $y0 $x1 $y1]
      if {$piece == 0} {
        continue
      }
      set area [expr {$area + $piece}]
      set px0 [expr {max([$box xMin], $x0)}]
      set py0 [expr {max([$box yMin], $y0)}]
      set px1 [expr {min([$box xMax], $x1)}]
      set py1 [expr {min([$box yMax], $y1)}]
      foreach obstacle $obstacles {
        set area [expr {$area - [overlap $px0 $py0 $px1 $py1 [$obstacle xMin] [$obstacle yMin] [$obstacle xMax] [$obstacle yMax]]}]
      }
    }
    if {$area / ($dbu * $dbu) >= $spare_least} {
      lappend windows [list $x0 $y0 $x1 $y1]
    }
  }
}

# Sites: grid windows, spine positions and named logic, each {label x0 y0 x1 y1}
# for a centroid that must lie in the box
set sites {}
foreach window $windows {
  lappend sites [list grid {*}$window]
}
set reach [expr {round($spare_reach * $dbu)}]
proc around {label point reach} {
  lassign $point x y
  return [list $label [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
}
proc register_fanout {names} {
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      set insts [list $inst]
      foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend insts [$iterm getInst]
        }
      }
      return $insts
    }
  }
  return {}
}
set missing_logic {}
if {$level eq "tsa_tile"} {
  set select {}
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {![string match addr_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$driver ne ""} {
        lappend select $driver
      }
    }
  }
  foreach {label insts} [list \
    "fill grant" [register_fanout {u_sequencer.fill_slot_reg u_sequencer.phase_odd_reg}] \
    "array hold" [register_fanout array_hold_reg] \
    "bank address select" [lsort -unique $select]] {
    if {[llength $insts]} {
      lappend sites [around $label [mean_point $insts] $reach]
    } else {
      lappend missing_logic $label
    }
  }
} else {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set south ""
  set north ""
  foreach inst $macros {
    set box [$inst getBBox]
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      set pins_x 0
      set count 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
          incr pins_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
          incr count
        }
      }
      set pins_x [expr {$pins_x / $count}]
      set edge [expr {$pins_x - [$box xMin] < [$box xMax] - $pins_x ? [$box xMin] : [$box xMax]}]
      lappend sites [around "result buffer [$inst getName]" [list $edge [expr {([$box yMin] + [$box yMax]) / 2}]] $reach]
    } elseif {[$box yMax] <= $middle} {
      set south [expr {$south eq "" ? [$box yMax] : max($south, [$box yMax])}]
    } else {
      set north [expr {$north eq "" ? [$box yMin] : min($north, [$box yMin])}]
    }
  }
  if {$south eq "" || $north eq ""} {
    lappend missing_logic spine
  } else {
    set quarter [expr {$spare_step / 4}]
    for {set x [expr {[$core xMin] + $spare_step}]} {$x < [$core xMax]} {incr x $spare_step} {
      set area 0.0
      foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + [overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [expr {$x - $quarter}] $south [expr {$x + $quarter}] $north]}]
      }
      if {$area > 0} {
        lappend sites [list spine [expr {$x - $quarter}] $south [expr {$x + $quarter}] $north]
      }
    }
  }
}

# Each site takes exactly one cluster of its label, and each cluster a site
set placed_sites {}
set used {}
foreach site $sites {
  lassign $site label x0 y0 x1 y1
  set inside {}
  if {[dict exists $labels $label]} {
    foreach id [dict get $labels $label] {
      set cells [lmap entry [dict get $members $id] {lindex $entry 1}]
      lassign [mean_point $cells] x y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lappend inside $id
      }
    }
  }
  if {[llength $inside] != 1} {
    lappend placed_sites "$label at [um $x0] [um $y0] holds [llength $inside] clusters"
  }
  lappend used {*}$inside
}
dict for {label ids} $labels {
  foreach id $ids {
    if {$id ni $used} {
      lappend placed_sites "$id ($label) stands at no site of its label"
    }
  }
}
foreach label $missing_logic {
  lappend placed_sites "no logic found for $label"
}

set expected [dict create]
foreach site $sites {
  set sets [expr {[lindex $site 0] in {grid spine} ? 1 : 2}]
  dict for {kind count} $spare_counts {
    dict incr expected $kind [expr {$count * $sets}]
  }
  dict incr expected tie
}
set count_text {}
set count_wrong {}
foreach kind [dict keys $spare_masters] {
  set have [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]
  set want [expr {[dict exists $expected $kind] ? [dict get $expected $kind] : 0}]
  lappend count_text "$kind $have"
  if {$have != $want} {
    lappend count_wrong "$kind $have, not $want"
  }
}
set spare_total [expr {[tcl::mathop::+ {*}[dict values $totals]] - ([dict exists $totals tie] ? [dict get $totals tie] : 0)}]
set problems [concat $count_wrong $wrong [lmap name $stray {string cat $name " is no planned spare"}]]
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [[$row getBBox] dx] * double([[$row getBBox] dy]) / ($dbu * $dbu)}]
}
item "spare cells" [expr {[llength $problems] || [llength $clusters] == 0}] \
  [format "%d spares and %d tie cells in %d clusters (%s), %.1f um2, %.2f%% of the core and %.2f%% of the rows; %s" \
    $spare_total [expr {[dict exists $totals tie] ? [dict get $totals tie] : 0}] [llength $clusters] \
    [join $count_text {, }] $spare_area [expr {100 * $spare_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}] \
    [expr {100 * $spare_area / $row_area}] \
    [expr {[llength $problems] ? [first_few $problems] : "as planned for [llength $sites] sites, a set being [join $set_text {, }]"}]]
item "spare spread" [llength $placed_sites] \
  "[llength $windows] grid windows of $spare_pitch um with at least $spare_least um2 of rows, [expr {[llength $sites] - [llength $windows]}] further sites[expr {[llength $placed_sites] ? ": [first_few $placed_sites]" : ", one cluster at each"}]"

# Ties and outputs
set untied {}
set loaded {}
set tied 0
foreach id $clusters {
  if {![dict exists $ties $id] || ![dict exists $members $id]} {
    continue
  }
  set tie_net [[[dict get $ties $id] findITerm L] getNet]
  foreach entry [dict get $members $id] {
    set inst [lindex $entry 1]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ne "CLK"} {
        if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
          lappend untied "[$inst getName]/$pin"
        } else {
          incr tied
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loaded "[$inst getName]/$pin"
            break
          }
        }
      }
    }
  }
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal] && ![string match spare_${id}_* [[$iterm getInst] getName]]} {
        lappend untied "[$tie_net getName] reaches [[$iterm getInst] getName]"
      }
    }
  }
}
item "spare ties" [expr {[llength $untied] + [llength $loaded]}] \
  "$tied inputs on their cluster's tie cell[expr {[llength $untied] ? ", not: [first_few $untied]" : ""}][expr {[llength $loaded] ? ", outputs in use: [first_few $loaded]" : ", no output in use"}]"

# Gates and ties dont_touch, flops free for the tree builder
set touchable {}
set held_flops {}
foreach id $clusters {
  set insts [expr {[dict exists $ties $id] ? [list [dict get $ties $id]] : {}}]
  if {[dict exists $members $id]} {
    lappend insts {*}[lmap entry [dict get $members $id] {lindex $entry 1}]
  }
  foreach inst $insts {
    set flop [string match SDFH* [[$inst getMaster] getName]]
    if {$flop && [$inst isDoNotTouch]} {
      lappend held_flops [$inst getName]
    } elseif {!$flop && ![$inst isDoNotTouch]} {
      lappend touchable [$inst getName]
    }
  }
}
item "spare dont_touch" [expr {[llength $touchable] + [llength $held_flops]}] \
  "[expr {[llength $touchable] ? "not dont_touch: [first_few $touchable]" : "every spare gate and tie cell dont_touch"}][expr {[llength $held_flops] ? ", flops held: [first_few $held_flops]" : ", flops free"}]"

# Flops on the ungated core clock, through clock buffers and inverters only,
# and out of every chain. The top's padded tree puts 16 buffers between the
# port and a leaf, so the walk allows 64.
set off_clock {}
set in_chain {}
set flops_checked 0
foreach id $clusters {
  if {![dict exists $members $id]} {
    continue
  }
  foreach entry [dict get $members $id] {
    lassign $entry kind inst
    if {$kind ne "flop"} {
      continue
    }
    incr flops_checked
    if {[dict exists $chained [$inst getName]]} {
      lappend in_chain [$inst getName]
    }
    set net [[$inst findITerm CLK] getNet]
    set root ""
    for {set depth 0} {$depth < 64 && $net ne "NULL" && $root eq ""} {incr depth} {
      foreach bterm [$net getBTerms] {
        set root [$bterm getName]
      }
      if {$root ne ""} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
        set root "[expr {$driver eq "" ? "no driver" : [[$driver getMaster] getName]}]"
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$root ne "clk"} {
      lappend off_clock "[$inst getName] from [expr {$root eq "" ? "nothing" : $root}]"
    }
  }
}
item "spare flops" [expr {[llength $off_clock] + [llength $in_chain] + ($flops_checked == 0)}] \
  "$flops_checked spare flops[expr {[llength $off_clock] ? ", not on clk: [first_few $off_clock]" : " on clk through buffers only"}][expr {[llength $in_chain] ? ", in a chain: [first_few $in_chain]" : ", out of every chain"}]"

# VERDICT
if {$failures} {
  error "$failures floorplan or scan item(s) failed on $database"
}
puts "floorplan and scan of $level: every item passed on $database"
