read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# One signal net wired with a segment on M7, a layer above the tile's top
# signal layer
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend nets [$net getName]
  }
}
set nets [lsort $nets]
set net [$block findNet [lindex $nets [expr {[llength $nets] / 2}]]]
set wire [$net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M7] ROUTED
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
puts "[$net getName] wired on M7"

write_db $::env(CASE_OUTPUT)
