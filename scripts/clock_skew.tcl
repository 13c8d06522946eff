# ------------------------------------------------------------------------------
# clock_skew.tcl   Clock insertion, skew per domain and crossing skew
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set clock_odb  [setting CLOCK_ODB $build_dir/5_cts.odb]
set corner     [setting CLOCK_CORNER slow]
set mode       [setting CLOCK_MODE func]
set parasitics [setting CLOCK_PARASITICS placement]

# Limits in ps
set core_insertion_limit    [setting CLOCK_CORE_INSERTION_PS 350]
set divided_insertion_limit [setting CLOCK_DIVIDED_INSERTION_PS 420]
set skew_limit              [setting CLOCK_SKEW_PS 80]
set crossing_limit          [setting CLOCK_CROSSING_PS 80]
set crossing_budget         [setting CLOCK_CROSSING_BUDGET_PS 60]

# ------------------------------------------------------------------------------
# One corner and one mode
# ------------------------------------------------------------------------------

# A generated clock mixes the corners' latencies when both are loaded, so
# only the corner under test is read.
switch -- $corner {
  slow    { set cell_libs $slow_libs }
  typical { set cell_libs $typical_libs }
  fast    { set cell_libs $fast_libs }
  default { puts "Error: CLOCK_CORNER is slow, typical or fast, not $corner"; exit 2 }
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_db $clock_odb
set_parasitics
set_wire_rc -clock -layers {M6 M7}

set ::env(SDC_FILE) constraints/$mode.sdc
set ::clock_tree_built 1
read_constraints

# Routed layouts are judged on the parasitics that sign-off extracted for the
# same corner.
switch -- $parasitics {
  placement - global_routing {
    estimate_parasitics -$parasitics
  }
  spef {
    set spef [setting CLOCK_SPEF ""]
    if {![file readable $spef]} {
      puts "Error: CLOCK_SPEF '$spef' cannot be read"
      exit 2
    }
    read_spef $spef
  }
  default {
    puts "Error: CLOCK_PARASITICS is placement, global_routing or spef, not $parasitics"
    exit 2
  }
}

# ------------------------------------------------------------------------------
# Clock pin arrivals
# ------------------------------------------------------------------------------

# The divider cluster sits at the clk_core root by design and is left out.
set block [ord::get_db_block]
set cluster {}
set group [$block findGroup divider_cluster]
if {$group eq "NULL"} {
  puts "Error: $clock_odb has no divider_cluster group"
  exit 2
}
foreach inst [$group getInsts] {
  dict set cluster [$inst getName] 1
}

# Late arrival of the rising edge, counted from the master clock's source
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set domains [dict create]
set arrivals [dict create]
set excluded 0
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[dict exists $cluster [get_full_name $inst]]} {
    incr excluded
    continue
  }
  if {[string match ICG* [get_property $inst ref_name]]} continue
  set value [arrival $pin]
  if {$value eq "" || abs($value) > 1e6} continue
  dict set arrivals [get_full_name $pin] $value
  foreach clock [get_property $pin clocks] {
    dict lappend domains [get_name $clock] $value
  }
}

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high [expr {$high - $low}]]
}

set failed 0
proc verdict {ok} {
  if {!$ok} {
    incr ::failed
    return FAIL
  }
  return PASS
}

puts ""
puts "Clock arrivals at $corner corner, $mode mode, $parasitics parasitics, late rising edge ($clock_odb)"
puts "Root cluster pins left out: $excluded"
puts ""
puts [format "%-10s %6s %8s %8s %8s %8s %10s %8s  %s" \
  domain sinks min_ps mean_ps max_ps skew_ps insert_lim skew_lim verdict]

# ------------------------------------------------------------------------------
# Insertion and skew per domain
# ------------------------------------------------------------------------------

foreach clock {clk_core clk_div2 clk_div4 clk_ring clk_ul} {
  if {![dict exists $domains $clock]} {
    puts [format "%-10s %6d %s" $clock 0 "no clock pins reached"]
    verdict 0
    continue
  }
  set values [dict get $domains $clock]
  lassign [spread $values] low mean high skew
  switch -- $clock {
    clk_core          { set insertion_limit $core_insertion_limit }
    clk_div2 - clk_div4 { set insertion_limit $divided_insertion_limit }
    default           { set insertion_limit "" }
  }
  set ok [expr {$skew <= $skew_limit}]
  if {$insertion_limit ne ""} {
    set ok [expr {$ok && $high <= $insertion_limit}]
  }
  puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %10s %8s  %s" \
    $clock [llength $values] $low $mean $high $skew \
    [expr {$insertion_limit eq "" ? "-" : $insertion_limit}] $skew_limit [verdict $ok]]
}

# ------------------------------------------------------------------------------
# Clock pins of sequential cells
# ------------------------------------------------------------------------------

# all_registers leaves out the clock gates and a register file's wclk, so
# their clock pins are added from the cells themselves. A gate takes its
# enable at its own CLK pin, above its registers' leaf buffers, so an enable
# crossing sees an earlier clk_core arrival than the registers behind it.
set clock_pins_of [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins_of [get_full_name [$pin instance]] $pin
}
foreach cell [concat [get_cells * -filter "ref_name =~ ICG*"] [get_cells * -filter "ref_name =~ fake*"]] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
      dict lappend clock_pins_of [get_full_name $cell] $pin
    }
  }
}

# Clocks of the clk_core family on a clock pin
set family_of [dict create]
proc family_clock {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::family_of $name]} {
    set found {}
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] in {clk_core clk_div2 clk_div4}} {
        lappend found [get_name $clock]
      }
    }
    if {[llength $found] > 1} {
      lappend ::ambiguous $name
    }
    dict set ::family_of $name [join $found ,]
  }
  return [dict get $::family_of $name]
}

# The clock pin that checks an endpoint: the one clock pin of its cell, or
# the start of the check arc that ends on it from its own cell
proc checking_pin {pin} {
  set inst [$pin instance]
  set name [get_full_name $inst]
  if {[dict exists $::clock_pins_of $name] && [llength [dict get $::clock_pins_of $name]] == 1} {
    return [lindex [dict get $::clock_pins_of $name] 0]
  }
  foreach edge [get_timing_edges -to $pin] {
    set from [get_property $edge from_pin]
    if {[$from instance] eq $inst} {
      return $from
    }
  }
  return ""
}

# Scan hops end on SI pins. They carry no functional data and are left out.
proc functional_endpoint {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [expr {[get_property $pin lib_pin_name] ne "SI"}]
}

# ------------------------------------------------------------------------------
# Crossing pairs
# ------------------------------------------------------------------------------

set divided_clocks {clk_div2 clk_div4}
set ambiguous      {}
set unresolved     {}
set pairs          [dict create]
set cluster_pairs  0

proc add_pair {source destination} {
  set source_name [get_full_name $source]
  set destination_name [get_full_name $destination]
  if {[dict exists $::cluster [get_full_name [$source instance]]] ||
      [dict exists $::cluster [get_full_name [$destination instance]]]} {
    incr ::cluster_pairs
    return
  }
  dict set ::pairs [list $source_name $destination_name] \
    [list $source $destination [family_clock $source] [family_clock $destination]]
}

proc endpoint_clock_pin {pin} {
  set clock_pin [checking_pin $pin]
  if {$clock_pin eq ""} {
    lappend ::unresolved [get_full_name $pin]
  }
  return $clock_pin
}

# Divided-clock cells and the endpoints they check
set divided_cells {}
set divided_endpoints {}
dict for {name clock_pins} $clock_pins_of {
  foreach clock_pin $clock_pins {
    if {[family_clock $clock_pin] ni $divided_clocks} continue
    set cell [$clock_pin instance]
    lappend divided_cells $cell
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} continue
      if {![functional_endpoint $pin]} continue
      if {[endpoint_clock_pin $pin] eq $clock_pin} {
        lappend divided_endpoints $pin
      }
    }
  }
}
set divided_cells [lsort -unique $divided_cells]

# Divided-clock launches into clk_core endpoints
set divided_outputs {}
foreach cell $divided_cells {
  if {![string match ICG* [get_property $cell ref_name]]} {
    lappend divided_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
foreach endpoint [get_fanout -from $divided_outputs -endpoints_only -flat] {
  if {![functional_endpoint $endpoint]} continue
  set clock_pin [endpoint_clock_pin $endpoint]
  if {$clock_pin eq "" || [family_clock $clock_pin] ne "clk_core"} continue
  foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
    if {[get_property $start is_register_clock] && [family_clock $start] in $divided_clocks} {
      add_pair $start $clock_pin
    }
  }
}

# clk_core launches into divided-clock endpoints
foreach start [get_fanin -to $divided_endpoints -startpoints_only -flat] {
  if {![get_property $start is_register_clock] || [family_clock $start] ne "clk_core"} continue
  set outputs [get_pins -of_objects [$start instance] -filter "direction == output"]
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
    if {![functional_endpoint $endpoint]} continue
    set clock_pin [endpoint_clock_pin $endpoint]
    if {$clock_pin ne "" && [family_clock $clock_pin] in $divided_clocks} {
      add_pair $start $clock_pin
    }
  }
}

# ------------------------------------------------------------------------------
# Skew per crossing
# ------------------------------------------------------------------------------

proc cell_name {pin_name} {
  return [regsub {/[^/]+$} $pin_name ""]
}

# Register name without bus indices, cell type suffix or gate copy number
proc group_name {pin_name} {
  set name [regsub {\$.*$} [cell_name $pin_name] ""]
  set name [regsub -all {\[[0-9]+\]} $name ""]
  return [regsub {_region[0-9]+$} $name ""]
}

proc clock_arrival {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::arrivals $name]} {
    set value [arrival $pin]
    if {$value eq "" || abs($value) > 1e6} {
      set value ""
    }
    dict set ::arrivals $name $value
  }
  return [dict get $::arrivals $name]
}

set groups [dict create]
set unmeasured {}
dict for {names pair} $pairs {
  lassign $names source_name destination_name
  lassign $pair source destination source_clock destination_clock
  set source_arrival [clock_arrival $source]
  set destination_arrival [clock_arrival $destination]
  if {$source_arrival eq "" || $destination_arrival eq ""} {
    lappend unmeasured "$source_name -> $destination_name"
    continue
  }
  set divided [expr {$source_clock eq "clk_core" ? $destination_clock : $source_clock}]
  set key [list clk_core/$divided $source_clock>$destination_clock \
    [group_name $source_name] [group_name $destination_name]]
  set skew [expr {abs($destination_arrival - $source_arrival)}]
  set row [list $skew [cell_name $source_name] $source_arrival [cell_name $destination_name] $destination_arrival]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0 $row]
  }
  lassign [dict get $groups $key] count over worst
  if {$skew > [lindex $worst 0] ||
      ($skew == [lindex $worst 0] && [lrange $row 1 3] < [lrange $worst 1 3])} {
    set worst $row
  }
  dict set groups $key [list [incr count] [expr {$over + ($skew > $crossing_limit)}] $worst]
}

proc crossing_verdict {skew} {
  if {$skew > $::crossing_limit} {
    return FAIL
  }
  if {$skew > $::crossing_budget} {
    return WARN
  }
  return PASS
}

puts ""
puts "Crossings between clk_core and the divided clocks, skew between the two clock pins"
puts "Limit $crossing_limit ps, budget $crossing_budget ps (WARN above the budget)"
puts "Pairs with the root cluster left out: $cluster_pairs"
puts ""
puts [format "%-18s %-34s %-34s %6s  %-44s %9s  %-44s %9s %8s  %s" \
  launch>capture source destination pairs worst_source source_ps worst_destination dest_ps skew_ps verdict]

# Clock pair, then direction, then worst skew first
set rows [lmap key [dict keys $groups] {concat $key [dict get $groups $key]}]
set rows [lsort -real -decreasing -index {6 0} $rows]
set rows [lsort -index 1 $rows]
set rows [lsort -index 0 $rows]

set failures {}
foreach row $rows {
  lassign $row pair_name clocks source_group destination_group count over worst
  lassign $worst skew source_cell source_arrival destination_cell destination_arrival
  set verdict [crossing_verdict $skew]
  puts [format "%-18s %-34s %-34s %6d  %-44s %9.1f  %-44s %9.1f %8.1f  %s" \
    $clocks $source_group $destination_group $count $source_cell $source_arrival \
    $destination_cell $destination_arrival $skew $verdict]
  if {$verdict eq "FAIL"} {
    lappend failures [format "FAIL  %s crossing %s -> %s: %s -> %s at %.1f ps, %d of %d pairs over %s ps" \
      $pair_name $source_group $destination_group $source_cell $destination_cell \
      $skew $over $count $crossing_limit]
  }
}

# ------------------------------------------------------------------------------
# Summary per clock pair
# ------------------------------------------------------------------------------

puts ""
puts [format "%-18s %6s %6s %8s %9s %8s  %-7s  %s" \
  clocks pairs groups worst_ps budget_ps limit_ps verdict worst_pair]
foreach pair_name {clk_core/clk_div2 clk_core/clk_div4} {
  set own [lsearch -all -inline -index 0 $rows $pair_name]
  if {![llength $own]} {
    puts [format "%-18s %6d %6d  no crossing found  FAIL" $pair_name 0 0]
    incr failed
    continue
  }
  set count [tcl::mathop::+ {*}[lmap row $own {lindex $row 4}]]
  lassign [lindex [lsort -real -decreasing -index {6 0} $own] 0 6] skew source_cell - destination_cell
  set verdict [crossing_verdict $skew]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%-18s %6d %6d %8.1f %9s %8s  %-7s  %s -> %s" \
    $pair_name $count [llength $own] $skew $crossing_budget $crossing_limit $verdict \
    $source_cell $destination_cell]
}

# ------------------------------------------------------------------------------
# Named crossings and gaps
# ------------------------------------------------------------------------------

# Synthesis names some crossing registers after the wires they drive: adv_next,
# feed_ready, feed_first, fft_busy and out_advance at the top level, sram_pulse_q
# as u_sram_gN.enable, the pairing registers as u_out.beat_in and u_out.arrive,
# and port_beat_q as m_axis_tdata. The patterns allow for a hierarchy prefix.
set named_crossings {
  u_grid.read_select_q          u_grid.cur_word_q
  *feed_ready*                  *adv_next*
  *adv_next*                    u_grid.advance_q
  *adv_next*                    *feed_ready*
  *fft_busy*                    u_grid.fft_busy_q
  u_clock_reset.div4_toggle_q   u_clock_reset.phase_sample_q
  u_grid.advance_q              *feed_first*
  u_grid.advance_q              u_grid.u_cg_word.u_cell
  u_grid.cur_valid_q            u_grid.u_cg_word.u_cell
  u_grid.cur_first_q            *feed_first*
  u_grid.read_valid_q           *feed_first*
  u_grid.read_first_q           *feed_first*
  u_grid.cur_filler_q           u_fft.alive_q
  u_grid.cur_half_q             u_fft.cmd_q
  u_grid.slot0_q                u_fft.segment_q
  u_grid.slot1_q                u_fft.symbol_entry_q
  u_grid.cur_filler_q           u_fft.pending_half_q
  u_grid.sram_ce_q              u_grid.u_sram_g*.enable
  u_grid.sram_addr_q            u_grid.u_sram_g*.g_macro.u_macro
  u_grid.sram_wdata_q           u_grid.u_sram_g*.g_macro.u_macro
  u_out.room_q                  *out_advance*
  u_out.beat_in                 m_axis_tdata
  u_out.arrive                  u_out.skid_q
}
puts ""
set missing 0
foreach {source_pattern destination_pattern} $named_crossings {
  set found 0
  foreach row $rows {
    if {[string match $source_pattern [lindex $row 2]] && [string match $destination_pattern [lindex $row 3]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    puts "FAIL  named crossing $source_pattern -> $destination_pattern not found"
    incr missing
  }
}
puts "Named crossings found: [expr {[llength $named_crossings] / 2 - $missing}] of [expr {[llength $named_crossings] / 2}]"
incr failed $missing

foreach {list text} [list \
    $unresolved "endpoints without a checking clock pin" \
    $ambiguous  "clock pins with more than one clock of the clk_core family" \
    $unmeasured "crossing pairs without an arrival on a clock pin"] {
  if {[llength $list]} {
    puts "FAIL  [llength $list] $text, first [lindex [lsort $list] 0]"
    incr failed
  }
}
foreach line $failures {
  puts $line
}

puts ""
if {$failed} {
  puts "clock_skew: FAIL, $failed [expr {$failed == 1 ? "finding" : "findings"}]"
  exit 1
}
puts "clock_skew: PASS"
