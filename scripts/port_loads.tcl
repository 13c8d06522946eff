# ------------------------------------------------------------------------------
# port_loads.tcl   Specified input driver, flat block against abstract
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl

set step   $::env(PORTS_STEP)
set corner $::env(PORTS_CORNER)
set work   $::env(PORTS_WORK)

proc fail {message} {
  puts "Error: port_loads $::step $::corner: $message"
  exit 1
}

proc need {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail "$variable does not name a readable file"
  }
  return $::env($variable)
}

switch -- $corner {
  SS      { set cell_libs $slow_libs }
  FF      { set cell_libs $fast_libs }
  default { fail "PORTS_CORNER is SS or FF, not $corner" }
}

# Clock and static mode pins have no arcs in the abstract.
set clock_ports  {clk_core clk_ring clk_ul}
set static_ports {scan_mode scan_en}

file mkdir $work
set flat_table $work/flat_$corner.tsv

# Every data input gets an ideal edge at the port and no derate, as the
# abstract is written.
proc data_inputs {} {
  create_clock -name port_clock -period 1000.0
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $::clock_ports && $name ni $::static_ports && [sta::port_direction $port] eq "input"} {
      lappend inputs $port
    }
  }
  if {![llength $inputs]} {
    fail "no data inputs"
  }
  set_input_delay 0.0 -clock port_clock $inputs
  return $inputs
}

# A top-level port reaches its net through its term.
proc port_net {port} {
  set term [[sta::get_port_pin $port] term]
  if {$term eq "NULL" || [$term net] eq "NULL"} {
    fail "[get_full_name $port] has no net"
  }
  return [$term net]
}

# OpenSTA puts a driving cell's delay on the wires from the port to its
# loads, so the delay is read at the latest load pin, by edge.
proc load_arrivals {port} {
  set arrivals {}
  foreach edge {rise fall} {
    set latest ""
    foreach pin [sta::net_connected_pins_sorted [port_net $port]] {
      if {![$pin is_load] || [$pin is_top_level_port]} {
        continue
      }
      set arrival [get_property $pin arrival_max_$edge]
      if {$arrival ne "" && abs($arrival) < 1e6 && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
    if {$latest eq ""} {
      fail "[get_full_name $port] reaches no load"
    }
    lappend arrivals $latest
  }
  return $arrivals
}

proc port_slew {port} {
  set pin [sta::get_port_pin $port]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc femto {farads} {
  return [format %.2f [expr {$farads * 1e15}]]
}

# ------------------------------------------------------------------------------
# Flat block with its parasitics
# ------------------------------------------------------------------------------

if {$step eq "flat"} {
  foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
  }
  read_db [need PORTS_ODB]
  read_spef [need PORTS_SPEF]
  set scene [sta::cmd_scene]
  set inputs [data_inputs]

  # The abstract's arcs hold the wire from the port inward, timed with the
  # driver's transition at the port. What the driver adds on top of that is
  # its own delay into the port's wire and loads.
  if {[catch {source [need PORTS_SLEWS]} message]} {
    fail "$::env(PORTS_SLEWS): $message"
  }
  sta::find_timing
  set wires {}
  foreach port $inputs {
    dict set wires [get_full_name $port] [load_arrivals $port]
  }

  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
  sta::find_timing
  set handle [open $flat_table w]
  puts $handle "port\twire_ff\tpin_ff\trise_ps\tfall_ps\tslew_ps"
  set slower 0
  foreach port $inputs {
    set name [get_full_name $port]
    set net [port_net $port]
    set delays [lmap driven [load_arrivals $port] wire [dict get $wires $name] {expr {$driven - $wire}}]
    if {[tcl::mathfunc::max {*}$delays] > 0.05} {
      incr slower
    }
    puts $handle [join [concat $name [femto [$net wire_capacitance $scene max]] [femto [$net pin_capacitance $scene max]] \
      [lmap delay $delays {format %.2f $delay}] [format %.2f [port_slew $port]]] \t]
  }
  close $handle
  if {!$slower} {
    fail "the driving cell added no delay at any input"
  }
  puts "Flat: [llength $inputs] data inputs at $corner, $flat_table"
  exit 0
}

# ------------------------------------------------------------------------------
# Abstract in a wrapper
# ------------------------------------------------------------------------------

if {$step ne "abstract"} {
  fail "PORTS_STEP is flat or abstract, not $step"
}
if {![file readable $flat_table]} {
  fail "the flat step has not run into $work"
}
set abstract [need PORTS_LIB]

read_lef $tech_lef
read_lef [need PORTS_LEF]
foreach lib $cell_libs {
  read_liberty $lib
}
if {[catch {read_liberty $abstract} message]} {
  fail "$abstract: $message"
}

# Each port of the final netlist joins the abstract's pin of the same name,
# so the driver sees the pin's Liberty capacitance alone.
set handle [open [need PORTS_NETLIST]]
set declarations {}
set ports {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> kind range port]} {
    lappend declarations "  $kind $range$port;"
    lappend ports $port
  } elseif {[regexp {^\s*(wire|[A-Za-z0-9_]+\s+[\\A-Za-z_])} $line] && [llength $ports]} {
    break
  }
}
close $handle
if {![llength $ports]} {
  fail "no port declarations in $::env(PORTS_NETLIST)"
}

set wrapper $work/wrapper_$corner.v
set handle [open $wrapper w]
puts $handle "module ${design}_wrapper ([join $ports {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $design u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $wrapper
link_design ${design}_wrapper
set scene [sta::cmd_scene]

set handle [open $flat_table]
gets $handle
set flat {}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] port wire pin rise fall slew
  dict set flat $port [list $wire $pin $rise $fall $slew]
}
close $handle

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set inputs [data_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
sta::find_timing

set table $work/pin_load_$corner.tsv
set handle [open $table w]
puts $handle "port\tflat_wire_ff\tflat_pin_ff\tabstract_pin_ff\tflat_delay_ps\tabstract_delay_ps\tdelay_diff_ps\tflat_slew_ps\tabstract_slew_ps"
set worst {0 -}
foreach port $inputs {
  set name [get_full_name $port]
  if {![dict exists $flat $name]} {
    fail "$name is an input of the abstract only"
  }
  lassign [dict get $flat $name] wire pin flat_rise flat_fall flat_slew
  set delays [load_arrivals $port]
  set difference [tcl::mathfunc::max {*}[lmap delay $delays flat_delay [list $flat_rise $flat_fall] {expr {$delay - $flat_delay}}]]
  if {$difference > [lindex $worst 0]} {
    set worst [list $difference $name]
  }
  puts $handle [join [list $name $wire $pin [femto [[port_net $port] pin_capacitance $scene max]] \
    [format %.2f [expr {max($flat_rise, $flat_fall)}]] [format %.2f [tcl::mathfunc::max {*}$delays]] \
    [format %.2f $difference] $flat_slew [format %.2f [port_slew $port]]] \t]
  dict unset flat $name
}
close $handle
if {[dict size $flat]} {
  fail "[dict size $flat] flat inputs are not pins of the abstract, first [lindex [dict keys $flat] 0]"
}
lassign $worst difference port
puts [format "Pin load: %d data inputs at %s, the driver reads up to %+.1f ps slower into the abstract (%s), %s" \
  [llength $inputs] $corner $difference $port $table]
