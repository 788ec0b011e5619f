read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The spare AND of the cluster beside the bank address select removed
set cluster ""
foreach inst [$block getInsts] {
  set label [odb::dbStringProperty_find $inst spare_site]
  if {$label ne "NULL" && [$label getValue] eq "bank address select"} {
    set cluster [string range [$inst getName] 10 end]
  }
}
set gate [$block findInst spare_${cluster}_and2_0]
set tie_net [[$gate findITerm A] getNet]
$tie_net setDoNotTouch 0
$gate setDoNotTouch 0
odb::dbInst_destroy $gate
$tie_net setDoNotTouch 1
puts "spare_${cluster}_and2_0 removed"

write_db $::env(CASE_OUTPUT)
