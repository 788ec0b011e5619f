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

set missed {}
set synchronizers {}
set others {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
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
  "[dict size $chained] of $scan_flops SDFH in a chain[expr {[llength $missed] ? ", not: [first_few $missed]" : ""}]"
item "flops without scan" [llength $others] \
  "[llength $synchronizers] reset synchronizer flops, out of every chain[expr {[llength $others] ? ", other flops: [first_few $others]" : ""}]"

# VERDICT
if {$failures} {
  error "$failures floorplan or scan item(s) failed on $database"
}
puts "floorplan and scan of $level: every item passed on $database"
