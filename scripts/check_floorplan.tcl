# ------------------------------------------------------------------------------
# check_floorplan.tcl   Placed design against the floorplan targets
# ------------------------------------------------------------------------------

source flow/common.tcl

set utilization_target    0.52
set utilization_tolerance 0.01
set aspect_target         1.5
set aspect_tolerance      0.005
set channel_minimum       14.0
set halo_minimum          1.9

set passed 0
set failed 0
set open   {}

proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
    incr ::passed
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failed
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc macro_area_of {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# ------------------------------------------------------------------------------
# Starting utilization, from the floorplan database
# ------------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start [expr {($cell_area + [macro_area_of $block]) / $core_area}]
result [expr {abs($start - $utilization_target) <= $utilization_tolerance}] start_utilization \
  [format "%.2f %% (target %.0f %% within %.0f points)" [expr {100*$start}] [expr {100*$utilization_target}] [expr {100*$utilization_tolerance}]]
odb::dbDatabase_destroy $floorplan_db

# ------------------------------------------------------------------------------
# Placed database
# ------------------------------------------------------------------------------

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# outline
set width  [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]
result [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] aspect_ratio \
  [format "%.3f (die %.3f x %.3f um, east-west)" $aspect $width $height]

# macros by their wrapper names
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 22}] macro_count "[llength $macros] of 22"

proc find_macro {key} {
  foreach inst $::macros {
    if {[regexp "(^|\[./\])u_sram_${key}(\[./\]|$)" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# macro placement: fixed, inside the core, no overlap
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result [expr {![llength $bad]}] macro_placement [expr {[llength $bad] ? [join $bad "; "] : "22 fixed inside the core, no overlap"}]

# ------------------------------------------------------------------------------
# Pairs, orientation and channels
# ------------------------------------------------------------------------------

set pairs {{g0 g4} {g1 g5} {g2 g6} {g3 g7} {o0 o1} {o2 o3} {o4 d11} {d12a d12b}}
set orient_bad {}
set channel_bad {}
set narrowest 1e9
foreach pair $pairs {
  lassign $pair left_key right_key
  set left  [find_macro $left_key]
  set right [find_macro $right_key]
  if {$left eq "" || $right eq ""} {
    lappend orient_bad "pair $pair not found"
    continue
  }
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    lappend orient_bad "$left_key [$left getOrient] / $right_key [$right getOrient]"
  }
  set gap [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  set narrowest [expr {min($narrowest, $gap)}]
  if {$gap < $channel_minimum || [[$left getBBox] yMin] != [[$right getBBox] yMin]} {
    lappend channel_bad [format "%s-%s %.2f um" $left_key $right_key $gap]
  }
}
foreach key {d6 d7 d8 d9 d10 tw} {
  set inst [find_macro $key]
  if {$inst eq "" || [$inst getOrient] ne "R0"} {
    lappend orient_bad "$key not R0"
  }
}
result [expr {![llength $orient_bad]}] macro_orientation \
  [expr {[llength $orient_bad] ? [join $orient_bad "; "] : "left of each pair MY, right R0, east column R0"}]
result [expr {![llength $channel_bad]}] pair_channels \
  [expr {[llength $channel_bad] ? [join $channel_bad "; "] : [format "narrowest %.2f um (at least %.1f)" $narrowest $channel_minimum]}]

# keep-outs: no standard cell within the halo of a macro
set intruders 0
set halo [expr {round($halo_minimum * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] macro_keepouts "$intruders cells within $halo_minimum um of a macro"

# ------------------------------------------------------------------------------
# Pins by interface
# ------------------------------------------------------------------------------

set sides {
  {^s_axis_}                                      top
  {^ul_out_}                                      top
  {^m_axis_}                                      bottom
  {^ul_in_}                                       bottom
  {^(clk_core|clk_ring|clk_ul|core_rst_n|ring_rst_n|ul_rst_n|sync_in|ring_)} left
  {^scan_}                                        right
}

proc pin_side {term} {
  set box [$term getBBox]
  set die $::die
  set distances [list \
    left   [expr {[$box xMin] - [$die xMin]}] \
    right  [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] \
    top    [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

set misplaced {}
set unmatched {}
set x_of [dict create]
set upper_layers {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    lappend unmatched $name
    continue
  }
  set side [pin_side $term]
  if {$side ne $expected} {
    lappend misplaced "$name on $side"
  }
  dict set x_of $name [[$term getBBox] xCenter]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in {M8 M9}} {
        lappend upper_layers $name
      }
    }
  }
}
result [expr {![llength $misplaced] && ![llength $unmatched]}] pin_sides \
  [expr {[llength $misplaced] || [llength $unmatched] ? [join [concat [lrange $misplaced 0 9] $unmatched] "; "] : "every port on its interface's edge"}]

set skewed {}
for {set bit 0} {$bit < 256} {incr bit} {
  if {[dict get $x_of "ul_in_data\[$bit\]"] != [dict get $x_of "ul_out_data\[$bit\]"]} {
    lappend skewed $bit
  }
}
if {[dict get $x_of ul_in_valid] != [dict get $x_of ul_out_valid]} {
  lappend skewed valid
}
result [expr {![llength $skewed]}] uplink_pin_columns \
  [expr {[llength $skewed] ? "bits [lrange $skewed 0 9] differ" : "ul_in and ul_out bits share their x positions"}]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

lassign $signal_layers low high
set signal_ok [expr {[lsearch {M1 M2 M3 M4 M5 M6 M7} $low] >= 0 && $high eq "M7" && ![llength $upper_layers]}]
set stored_low  [$block getMinRoutingLayer]
set stored_high [$block getMaxRoutingLayer]
set tech [[ord::get_db] getTech]
set stored "[[$tech findRoutingLayer $stored_low] getName]-[[$tech findRoutingLayer $stored_high] getName]"
set signal_ok [expr {$signal_ok && $stored eq "$low-$high"}]
result $signal_ok signal_layers "flow $low-$high, database $stored, [llength $upper_layers] port pins on M8/M9"

set strap_layers {}
set low_straps 0
set supply_pins {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      # pdngen pads each via stack with short DRCFILL shapes; those belong
      # to the stack, not to a strap
      set long_side [microns [expr {max([$box getDX], [$box getDY])}]]
      if {$layer in {M3 M4 M5 M6 M7} && ([$box getWireShapeType] ne "DRCFILL" || $long_side > 2.0)} {
        incr low_straps
      }
      if {$layer ni $strap_layers} {
        lappend strap_layers $layer
      }
    }
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
result [expr {"M8" in $strap_layers && "M9" in $strap_layers && $supply_pins eq "M9"}] supply_layers \
  "supply wires on [lsort $strap_layers], block supply pins on $supply_pins"
result [expr {$low_straps == 0}] no_straps_m3_m7 "$low_straps supply wires on M3 to M7 (via stacks excepted)"

# ------------------------------------------------------------------------------
# Placed groups
# ------------------------------------------------------------------------------

set corridor_x0 [[[find_macro g2] getBBox] xMin]
set corridor_x1 [[[find_macro g6] getBBox] xMax]
set outside 0
set uplink 0
set gates 0
set group [$block findGroup uplink_stages]
if {$group ne "NULL"} {
  foreach inst [$group getInsts] {
    if {[[$inst getMaster] isSequential]} {
      incr uplink
    } else {
      incr gates
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $corridor_x0 || $x > $corridor_x1} {
      incr outside
    }
  }
}
result [expr {$uplink == 514 && $outside == 0}] uplink_stages "$uplink flops and $gates gates, $outside outside the corridor over pair 2"

set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set farthest 0.0
set group [$block findGroup divider_cluster]
set cluster 0
if {$group ne "NULL"} {
  foreach inst [$group getInsts] {
    incr cluster
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - [$clock_pin xMin]}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - ([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
    set distance [microns [expr {abs($dx) + abs($dy)}]]
    set farthest [expr {max($farthest, $distance)}]
  }
}
result [expr {$cluster > 0 && $farthest <= 20.0}] divider_cluster \
  [format "%d cells, farthest %.1f um from the clk_core pin" $cluster $farthest]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain is traced from scan_in[i] through buffers, SI pins and QN
# outputs to scan_out[i]. A flop whose SI is still tied low is unscanned, which
# only the root cluster may be.
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match BUFx* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set tied {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  set net [[$inst findITerm SI] getNet]
  set low [expr {$net eq "NULL"}]
  if {!$low} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set low 1
      }
    }
  }
  if {$low} {
    lappend tied [$inst getName]
  }
}

set cluster_pattern {^(u_clock_reset\.(div2_q|div4_q|sync_sample|cluster_rst|sync_error|u_sync_error_clear_sync)|sync_error\$)}
set chained 0
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set length 0
  set last ""
  while {1} {
    set loads [chain_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      set last [lindex $flops 0 1]
      incr length
      if {$length > $scan_flops} {
        lappend chain_faults "chain $chain loops"
        break
      }
      set net [[$last findITerm QN] getNet]
      continue
    }
    if {[llength $flops] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
      break
    }
    lappend chain_faults "chain $chain breaks after $length flops"
    break
  }
  if {$last ne "" && [string match *meta_q* [$last getName]]} {
    lappend chain_faults "chain $chain ends on [$last getName]"
  }
  incr chained $length
  lappend lengths $length
}
set stray [lsearch -all -inline -not -regexp $tied $cluster_pattern]

if {$scan_flops == 0} {
  result 0 scan_chains "no scan flops in the database"
} elseif {[llength $tied] == $scan_flops} {
  puts [format "OPEN  %-22s %s" scan_chains "not stitched yet: $scan_flops scan flops, every SI tied low; chains not checked"]
  lappend open scan_chains
} else {
  set ok [expr {![llength $chain_faults] && ![llength $stray] && $chained + [llength $tied] == $scan_flops}]
  result $ok scan_chains [format "%d flops on 16 chains (%s), %d unscanned, %d outside the root cluster %s" \
    $chained [join $lengths " "] [llength $tied] [llength $stray] [join [concat $chain_faults [lrange $stray 0 4]] "; "]]
}

puts ""
puts "check_floorplan: $passed passed, $failed failed, [llength $open] open ([join $open])"
exit [expr {$failed ? 1 : 0}]
