# ------------------------------------------------------------------------------
# break_floorplan.tcl   Broken copy for the floorplan check's self-test
# ------------------------------------------------------------------------------

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# flip the left macro of the first grid pair, so its pins face away
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(^|[./])u_sram_g0([./]|$)} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "flipped [$inst getName] to R0"
  }
}

# move one output-stream pin from the south edge to the north edge
set term [$block findBTerm {m_axis_tdata[0]}]
set pin  [lindex [$term getBPins] 0]
set box  [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die  [$block getDieArea]
set width [$box getDX]
set height [$box getDY]
set x [$box xMin]
$pin setPlacementStatus NONE
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$pin setPlacementStatus PLACED
puts "moved m_axis_tdata\[0\] to the north edge"

write_db $::env(BROKEN_ODB)
