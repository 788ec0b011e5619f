read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Input A of one spare NAND taken off its tie cell onto scan_en
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_*_nand2_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set gate [lindex [lsort $names] 0]
set inst [$block findInst $gate]
set pin [$inst findITerm A]
set tie_net [$pin getNet]
$tie_net setDoNotTouch 0
$inst setDoNotTouch 0
$pin disconnect
$pin connect [[$block findBTerm scan_en] getNet]
$inst setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "$gate/A on scan_en"

write_db $::env(CASE_OUTPUT)
