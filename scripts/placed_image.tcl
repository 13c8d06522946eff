# ------------------------------------------------------------------------------
# placed_image.tcl   Outline of every placed object for the picture
# ------------------------------------------------------------------------------

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set handle [open $::env(OUTLINE_FILE) w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $handle "units [$block getDefUnits]"
puts $handle [box_line die [$block getDieArea]]
puts $handle [box_line core [$block getCoreArea]]

set grouped [dict create]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set grouped [$inst getName] [$group getName]
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[dict exists $grouped [$inst getName]]} {
    set kind [dict get $grouped [$inst getName]]
  } elseif {[string match TAPCELL* $name] || [string match TIE* $name]} {
    set kind physical
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match BUF* $name] || [string match INV* $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $handle [box_line $kind [$inst getBBox]]
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $handle [box_line pin $box]
    }
  }
}
close $handle
