read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# One spare flop clocked from a clock gate's output instead of clk
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set flop [lindex [lsort $names] 0]
set clock [[$block findInst $flop] findITerm CLK]
$clock disconnect
$clock connect [[$gate findITerm GCLK] getNet]
puts "$flop clocked by [$gate getName]"

write_db $::env(CASE_OUTPUT)
