read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# One spare OR left without dont_touch
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_*_or2_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set gate [lindex [lsort $names] 0]
[$block findInst $gate] setDoNotTouch 0
puts "$gate no longer dont_touch"

write_db $::env(CASE_OUTPUT)
