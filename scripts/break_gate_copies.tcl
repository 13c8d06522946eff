# ------------------------------------------------------------------------------
# break_gate_copies.tcl   Broken copy for the gate-copy check's self-test
# ------------------------------------------------------------------------------
# Plants two faults in a copy of the final database and names them in
# BROKEN_FAULTS, one a line: the first copy of a clock gate gets the enable
# of another gate, and the first SRAM clock pin below a copy is moved to the
# output of another gate.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
proc gate_stem {inst} {
  regsub {_region\d+$} [$inst getName] {} stem
  return $stem
}
proc other_gate {stem} {
  foreach gate $::gates {
    if {[gate_stem $gate] ne $stem} {
      return $gate
    }
  }
  error "no second clock gate"
}

set faults {}

# a copy's enable
foreach gate $gates {
  if {[regexp {_region\d+$} [$gate getName]]} {
    set other [other_gate [gate_stem $gate]]
    set ena [$gate findITerm ENA]
    $ena disconnect
    $ena connect [[$other findITerm ENA] getNet]
    lappend faults "[$gate getName]: ENA from"
    break
  }
}

# an SRAM clock pin
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    # the driver through the macro's own buffer
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    set gate_pin [$upstream getFirstOutput]
    if {$gate_pin eq "NULL" || ![string match ICG* [[[$gate_pin getInst] getMaster] getName]]} continue
    set other [other_gate [gate_stem [$gate_pin getInst]]]
    $iterm disconnect
    $iterm connect [[$other findITerm GCLK] getNet]
    lappend faults "[$inst getName]/[[$iterm getMTerm] getName]: from [$other getName]/GCLK"
    set moved 1
    break
  }
  if {$moved} break
}

if {[llength $faults] != 2} {
  puts "Error: planted [llength $faults] of 2 faults"
  exit 1
}
set handle [open $::env(BROKEN_FAULTS) w]
puts $handle [join $faults \n]
close $handle
puts "planted:\n[join $faults \n]"
write_db $::env(BROKEN_ODB)
