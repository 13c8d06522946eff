# ------------------------------------------------------------------------------
# clock_skew_plant.tcl   Delay chain ahead of one crossing register
# ------------------------------------------------------------------------------

source flow/common.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {PLANT_ODB PLANT_OUT_ODB PLANT_NOTE} {
  if {[setting $name ""] eq ""} {
    puts "Error: $name is not set"
    exit 2
  }
}
if {![file readable $::env(PLANT_ODB)]} {
  puts "Error: $::env(PLANT_ODB) cannot be read"
  exit 2
}

set register_pattern [setting PLANT_REGISTER {u_grid.cur_word_q*}]
set shift_target     [setting PLANT_SHIFT_PS 250]
set buffer_cell      BUFx4_ASAP7_75t_SL
set buffers_max      24

# ------------------------------------------------------------------------------
# Slow corner, functional mode
# ------------------------------------------------------------------------------

read_libraries
read_db $::env(PLANT_ODB)
set_parasitics
set_wire_rc -clock -layers {M6 M7}

set ::env(SDC_FILE) constraints/func.sdc
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Register and its clock pin
# ------------------------------------------------------------------------------

set names [lsort -dictionary [lmap cell [get_cells -quiet $register_pattern] {get_full_name $cell}]]
if {![llength $names]} {
  puts "Error: no cell matches $register_pattern"
  exit 1
}
set register [lindex $names 0]
set clock_pin [get_pins -of_objects [get_cells $register] -filter "is_register_clock"]
if {[llength $clock_pin] != 1} {
  puts "Error: $register has [llength $clock_pin] register clock pins"
  exit 1
}
set clock_pin_name [get_full_name $clock_pin]
set before [get_property $clock_pin arrival_max_rise]

# ------------------------------------------------------------------------------
# Delay chain
# ------------------------------------------------------------------------------

# Each buffer goes in front of the last one, all at the register's place, so
# the register keeps its clock net driver's load and only its own arrival moves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[sta::sta_to_db_inst [get_cells $register]] getLocation] x y
set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

set load $clock_pin
set arrival $before
set added 0
while {$arrival - $before < $shift_target && $added < $buffers_max} {
  insert_buffer -buffer_cell $buffer_cell -load_pins $load -location $location \
    -buffer_name clock_skew_plant_$added -net_name clock_skew_plant_net_$added
  set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
  set buffer [$driver instance]
  if {[get_property $buffer ref_name] ne $buffer_cell} {
    puts "Error: [get_full_name $load] is driven by [get_full_name $driver], not a new $buffer_cell"
    exit 1
  }
  set load [get_pins -of_objects $buffer -filter "direction == input"]
  incr added
  set arrival [get_property [get_pins $clock_pin_name] arrival_max_rise]
}
if {$arrival - $before < $shift_target} {
  puts [format "Error: %d buffers moved %s by %.1f ps only" $added $clock_pin_name [expr {$arrival - $before}]]
  exit 1
}

file mkdir [file dirname $::env(PLANT_OUT_ODB)]
write_db $::env(PLANT_OUT_ODB)
set note [open $::env(PLANT_NOTE) w]
puts $note $register
close $note

puts [format "Plant: %s clock %.1f -> %.1f ps, %d x %s, written to %s" \
  $register $before $arrival $added $buffer_cell $::env(PLANT_OUT_ODB)]
