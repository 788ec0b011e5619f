read_db $::env(CASE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# Every third logic cell swapped to its SLVT twin. Spare cells are left out,
# because odb refuses to change the master of a dont_touch instance.
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [$inst isDoNotTouch]} {
    continue
  }
  if {[incr count] % 3} {
    continue
  }
  regsub {_ASAP7_75t_[RL]$} [$master getName] _ASAP7_75t_SL twin
  set twin_master [$db findMaster $twin]
  if {$twin_master ne "NULL"} {
    $inst swapMaster $twin_master
  }
}

write_db $::env(CASE_OUTPUT)
