read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The first grid cluster of spares moved onto the last one, so that one
# window holds two clusters and another none
set grid {}
foreach inst [$block getInsts] {
  set label [odb::dbStringProperty_find $inst spare_site]
  if {[string match spare_tie_* [$inst getName]] && $label ne "NULL" && [$label getValue] eq "grid"} {
    lappend grid [string range [$inst getName] 10 end]
  }
}
set grid [lsort $grid]
set from [lindex $grid 0]
set to [lindex $grid end]
lassign [[$block findInst spare_tie_$to] getLocation] to_x to_y
lassign [[$block findInst spare_tie_$from] getLocation] from_x from_y
set moved 0
foreach inst [$block getInsts] {
  if {[string match spare_${from}_* [$inst getName]] || [$inst getName] eq "spare_tie_$from"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - $from_x + $to_x}] [expr {$y - $from_y + $to_y + 2160}]
    incr moved
  }
}
puts "$moved cells of cluster $from moved beside cluster $to"

write_db $::env(CASE_OUTPUT)
