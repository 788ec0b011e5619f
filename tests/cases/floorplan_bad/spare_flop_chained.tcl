read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# One spare flop linked into a chain, ahead of the first chained flop by name
set spares {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    lappend spares [$inst getName]
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $spares] 0]]
set next [[$block findInst [lindex [lsort $flops] 0]] findITerm SI]
set chain_net [$next getNet]
set tie_net [[$flop findITerm SI] getNet]
$tie_net setDoNotTouch 0
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $chain_net
set link [odb::dbNet_create $block [$flop getName]_scan]
[$flop findITerm QN] connect $link
$next disconnect
$next connect $link
$tie_net setDoNotTouch 1
puts "[$flop getName] linked ahead of [[$next getInst] getName]"

write_db $::env(CASE_OUTPUT)
