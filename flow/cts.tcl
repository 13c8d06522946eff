# ------------------------------------------------------------------------------
# cts.tcl   Clock trees, trunks and setup repair
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# A generated clock takes the slow corner's divider delay at the fast corner
# when both are loaded, so this stage reads the slow corner alone and hold is
# repaired in a fast-corner session of its own (hold.tcl).
read_libraries
read_db $build_dir/4_place.odb
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
read_constraints

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

set clock_buffer BUFx12_ASAP7_75t_SL
set trunk_buffer BUFx24_ASAP7_75t_SL
set hub_buffer   BUFx24_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_SL

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A buffer between a net and some of its loads
proc add_clock_buffer {input_net loads x y name {master ""}} {
  if {$master eq ""} {
    set master $::clock_buffer
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] clkbuf_$name]
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc is_register_load {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc iterm_arrival {iterm} {
  return [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

# Clock sinks below a pin: the tree is followed through buffers, inverters
# and clock gates down to register and SRAM clock pins.
proc sinks_below {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [input_loads $current] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc latest_arrival {iterms} {
  return [tcl::mathfunc::max {*}[lmap iterm $iterms {iterm_arrival $iterm}]]
}

# Buffers in series in front of a load pin, placed at the load
proc add_delay {load_iterm count name} {
  lassign [[$load_iterm getInst] getLocation] x y
  set net [$load_iterm getNet]
  for {set n 0} {$n < $count} {incr n} {
    add_clock_buffer $net [list $load_iterm] $x $y ${name}_delay_$::delay_index $::delay_buffer
    incr ::delay_index
    set net [$load_iterm getNet]
  }
}
set delay_index 0

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port meets a buffer beside its pin, so that no register or
# gate drives or loads a port directly. Clock ports get their trunks below,
# and scan_mode and scan_en are constant in every mode.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# scan_mode enters on the east edge and selects both clock multiplexers at
# the west edge. It is held by case analysis in both modes, so neither
# buffer_ports nor repair sees it, and its 320 um wire read 577 ps of slew
# at SS. A buffer every 60 um carries it across.
set mode_net   [[$block findBTerm scan_mode] getNet]
set mode_loads [input_loads $mode_net]
set mode_box   [[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox]
lassign [centroid $mode_loads] end_x end_y
set start_x [expr {[$mode_box xMin] - 2 * $dbu}]
set start_y [$mode_box yMin]
set stages  [expr {int(ceil((abs($end_x - $start_x) + abs($end_y - $start_y)) / (60.0 * $dbu)))}]
set tail $mode_loads
for {set n [expr {$stages - 1}]} {$n >= 0} {incr n -1} {
  set fraction [expr {$n / double($stages)}]
  set inst [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_mode_buffer_$n]
  set net [odb::dbNet_create $block scan_mode_net_$n]
  [$inst findITerm A] connect $mode_net
  [$inst findITerm Y] connect $net
  foreach iterm $tail {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr {int($start_x + ($end_x - $start_x) * $fraction)}] [expr {int($start_y + ($end_y - $start_y) * $fraction)}]
  $inst setPlacementStatus PLACED
  set tail [list [$inst findITerm A]]
}
puts "scan_mode: $stages buffers to the clock multiplexers"
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Sinks held back from the tree builder
# ------------------------------------------------------------------------------

# The divider cluster stays on the clk_core port net, so that the divided
# roots start one divider delay after the port rather than a tree late.
set root_net [[$block findBTerm clk_core] getNet]
set cluster_group [$block findGroup divider_cluster]
set cluster_pins {}
foreach inst [$cluster_group getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $root_net} {
      lappend cluster_pins $iterm
      $iterm disconnect
    }
  }
}

# The builder gives SRAMs a tree of their own, which clocks them well ahead
# of their registers. Each SRAM clock pin is held back and later gets a
# buffer of its own below its gate or on its root net.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend macro_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# ------------------------------------------------------------------------------
# Divider outputs and clock gates
# ------------------------------------------------------------------------------

# The divider path is part of both divided insertion delays, so its flops,
# inverters and multiplexers move to SLVT at a larger size.
set divider_muxes {u_clock_reset.u_div2_mux.u_cell u_clock_reset.u_div4_mux.u_cell}
foreach name $divider_muxes {
  set mux [$block findInst $name]
  set inverter [[[$mux findITerm A1] getNet] getFirstOutput]
  set flop [[[[$inverter getInst] findITerm A] getNet] getFirstOutput]
  $mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
  [$inverter getInst] swapMaster [$db findMaster INVx3_ASAP7_75t_SL]
  [$flop getInst] swapMaster [$db findMaster DFFHQNx3_ASAP7_75t_SL]

  # Synthesis names the inverter anonymously, so the floorplan's fence
  # misses it, and the placer left one 70 um from its flop and multiplexer.
  if {[[$inverter getInst] getGroup] eq "NULL"} {
    $cluster_group addInst [$inverter getInst]
  }
  [$inverter getInst] setLocation {*}[$mux getLocation]
}

# The flop's QN also feeds the divider's next-state logic, and for div2 the
# inverter's output does too. That logic moves behind small buffers, so QN
# drives only the inverter and one buffer, and the inverter only the
# multiplexer and at most one buffer.
proc isolate_loads {net keep name} {
  set loads {}
  foreach iterm [input_loads $net] {
    if {$iterm ne $keep} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    return
  }
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}[[$keep getInst] getLocation]
  $buffer setPlacementStatus PLACED
  $::cluster_group addInst $buffer
}

foreach name $divider_muxes {
  set mux [$block findInst $name]
  set inverter [[[$mux findITerm A1] getNet] getFirstOutput]
  set leg [lindex [split $name .] 1]
  isolate_loads [[[$inverter getInst] findITerm A] getNet] [[$inverter getInst] findITerm A] ${leg}_state_buffer
  isolate_loads [$inverter getNet] [$mux findITerm A1] ${leg}_phase_buffer
}

foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
  }
}

# Each multiplexer drives one buffer beside it, inside the cluster's fence.
set mux_buffers [dict create]
foreach name $divider_muxes {
  set mux [$block findInst $name]
  set net [[$mux findITerm Y] getNet]
  set buffer [add_clock_buffer $net [input_loads $net] {*}[$mux getLocation] [lindex [split $name .] 1] $trunk_buffer]
  $cluster_group addInst $buffer
  dict set mux_buffers [lindex [split $name .] 1] $buffer
}
set mux_nets [lmap name $divider_muxes {[[$block findInst $name] findITerm Y] getNet}]

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

proc kmeans {iterms count} {
  set points [lmap iterm $iterms {[$iterm getInst] getLocation}]

  # Seeds spread along x, then twelve rounds of assignment and centroids
  set by_x [lsort -integer -index 0 $points]
  set step [expr {[llength $by_x] / double($count)}]
  set centers {}
  for {set c 0} {$c < $count} {incr c} {
    lappend centers [lindex $by_x [expr {int($c * $step + $step / 2)}]]
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set members [lrepeat $count {}]
    foreach point $points iterm $iterms {
      lassign $point x y
      set best 0
      set best_distance -1
      for {set c 0} {$c < $count} {incr c} {
        lassign [lindex $centers $c] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $d < $best_distance} {
          set best $c
          set best_distance $d
        }
      }
      lset members $best [concat [lindex $members $best] [list $iterm]]
    }
    set centers [lmap group $members center $centers {expr {[llength $group] ? [centroid $group] : $center}}]
  }
  return [lmap group $members {expr {[llength $group] ? $group : [continue]}}]
}

# K-means groups of at most a quarter over the mean size. Members of a full
# group move to the nearest group with room, those that lose least first,
# since R25's trial gave one tap 20 roots against a mean of 11 and made it
# 20 ps later than the rest.
proc balanced_kmeans {iterms count {limit 0}} {
  set groups [kmeans $iterms $count]
  if {$limit == 0} {
    set limit [expr {int(ceil(1.25 * [llength $iterms] / double([llength $groups])))}]
  }
  set centers [lmap group $groups {centroid $group}]
  for {set g 0} {$g < [llength $groups]} {incr g} {
    set group [lindex $groups $g]
    if {[llength $group] <= $limit} continue
    lassign [lindex $centers $g] cx cy
    set moves {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      set own [expr {abs($x - $cx) + abs($y - $cy)}]
      set best -1
      set best_distance 0
      for {set h 0} {$h < [llength $groups]} {incr h} {
        if {$h == $g || [llength [lindex $groups $h]] >= $limit} continue
        lassign [lindex $centers $h] hx hy
        set d [expr {abs($x - $hx) + abs($y - $hy)}]
        if {$best < 0 || $d < $best_distance} {
          set best $h
          set best_distance $d
        }
      }
      if {$best >= 0} {
        lappend moves [list $iterm $best [expr {$best_distance - $own}]]
      }
    }
    foreach move [lsort -real -index 2 $moves] {
      if {[llength [lindex $groups $g]] <= $limit} break
      lassign $move iterm h
      if {[llength [lindex $groups $h]] >= $limit} continue
      set members [lindex $groups $g]
      lset groups $g [lreplace $members [lsearch -exact $members $iterm] [lsearch -exact $members $iterm]]
      lset groups $h [concat [lindex $groups $h] [list $iterm]]
    }
  }
  return $groups
}

# Width plus height of the sinks' bounding box
proc spread {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Groups of about a given size, split further until none is wider than a
# limit
proc bounded_groups {iterms size limit} {
  set count [expr {max(1, int(ceil([llength $iterms] / double($size))))}]
  while {1} {
    set groups [expr {$count > 1 ? [kmeans $iterms $count] : [list $iterms]}]
    set wide 0
    foreach group $groups {
      if {[llength $group] > 1 && [spread $group] > $limit} {
        incr wide
      }
    }
    if {$wide == 0 || $count >= [llength $iterms]} {
      return $groups
    }
    incr count $wide
  }
}

# Each region drives its sinks through leaf buffers of at most 20 sinks
# within 30 um, placed at their centroids. Clusters of 25 within 40 um
# took up to 48 ps from leaf buffer to sink at SS.
set leaf_size   20
set leaf_spread 30.0
set leaf_index  0
proc build_leaves {net sinks} {
  set leaves {}
  foreach group [bounded_groups $sinks $::leaf_size $::leaf_spread] {
    set leaf [add_clock_buffer $net $group {*}[centroid $group] leaf_$::leaf_index]
    lappend leaves [$leaf findITerm A]
    incr ::leaf_index
  }
  return $leaves
}

# ------------------------------------------------------------------------------
# Clock gates among their registers
# ------------------------------------------------------------------------------

# Synthesis gives one gate to each enable, and the placer leaves it beside
# its enable logic, up to 150 um from its registers. Each gate's registers
# are split into regions of about 100 sinks within 60 um, the gate is
# copied for every region after the first, and each copy stands at its
# region's centroid and drives the region's leaf buffers.
set region_size   100
set region_spread 60.0
set gate_master   [$db findMaster ICGx4_ASAP7_75t_SL]
set gate_copies   [dict create]
set macro_gates   {}
set copies        0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks [input_loads $net]

  # A gate that serves SRAM clock pins alone has no sinks here, since they
  # are held back, so it is never copied.
  if {[llength $sinks] == 0} {
    dict lappend gate_copies $net $inst
    lappend macro_gates $inst
    continue
  }

  set index 0
  foreach group [bounded_groups $sinks $region_size $region_spread] {
    if {$index == 0} {
      set copy $inst
      set gated $net
    } else {
      set copy [odb::dbInst_create $block $gate_master [$inst getName]_region$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block [$net getName]_region$index]
      $gated setSigType CLOCK
      [$copy findITerm GCLK] connect $gated
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $gated
      }
      incr copies
    }
    $copy swapMaster $gate_master
    lassign [centroid [build_leaves $gated $group]] x y
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    dict lappend gate_copies $net $copy
    incr index
  }
}
puts "Clock gates: [dict size $gate_copies] with $copies copies"

# ------------------------------------------------------------------------------
# Free registers
# ------------------------------------------------------------------------------

# Registers that no clock gate serves are split the same way, each region
# below one buffer at its centroid. A spread of 90 um made R24's free regions
# of clk_core the latest of the tree before padding.
set free_spread $region_spread
set ring_net [[$block findBTerm clk_ring] getNet]
set root_nets [dict create \
  clk_core $root_net \
  clk_div4 [[[dict get $mux_buffers u_div4_mux] findITerm Y] getNet] \
  clk_ring $ring_net]
set spare_flops {}
dict for {clock net} $root_nets {
  set registers {}
  foreach iterm [input_loads $net] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      lappend spare_flops [list $iterm $net]
    } elseif {[is_register_load $iterm]} {
      lappend registers $iterm
    }
  }
  set index 0
  foreach group [bounded_groups $registers $region_size $free_spread] {
    set buffer [add_clock_buffer $net $group {*}[centroid $group] ${clock}_free_$index $trunk_buffer]
    set free_net [[$buffer findITerm Y] getNet]
    lassign [centroid [build_leaves $free_net $group]] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    incr index
  }
  puts "Free registers on $clock: $index regions"
}

# Spare flops join the tree only once it is built (below). As regions of
# their own, R27's 100 spare flops added 50 roots to clk_core.
foreach entry $spare_flops {
  [lindex $entry 0] disconnect
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# An SRAM on a root net gets a buffer of its own, which the global tree
# then treats as one more region. An SRAM behind a clock gate gets a
# buffer below the RTL gate itself, level with the leaf buffers. Sign-off's
# rtl check pairs no copy with its gate, so copies serve registers only and
# each SRAM has a gate of its own in its wrapper. Each SRAM clock pin loads
# 25 fF, on which a BUFx12 took 45 ps at SS, so both buffers are BUFx24.
set index 0
foreach entry $macro_pins {
  lassign $entry iterm net
  # The buffer stands in the row just outside the macro edge that holds the
  # pin. Placed on the pin, the legalizer moved one 44 um away.
  set box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
    set x [expr {[$macro_box xMin] - 4 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + 2 * $dbu}]
  }
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$net in $mux_nets} {
    set net [[[dict get $mux_buffers [lindex [split [[[$net getFirstOutput] getInst] getName] .] 1]] findITerm Y] getNet]
  }
  if {[dict exists $gate_copies $net]} {
    set gate [lindex [dict get $gate_copies $net] 0]
    add_clock_buffer [[$gate findITerm GCLK] getNet] [list $iterm] $x $y macro_$index $trunk_buffer
    puts [format "Macro pin %-44s below %s" $name [$gate getName]]
  } else {
    add_clock_buffer $net [list $iterm] $x $y macro_$index $trunk_buffer
    puts [format "Macro pin %-44s on its own buffer" $name]
  }
  incr index
}

# A gate of SRAM clock pins alone stands at its SRAM's buffers. The placer
# left two of them 18 and 26 um from their pins.
foreach gate $macro_gates {
  set loads [input_loads [[$gate findITerm GCLK] getNet]]
  if {[llength $loads] == 0} continue
  lassign [$gate getLocation] gate_x gate_y
  lassign [centroid $loads] x y
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  puts [format "Macro gate %-44s moved %6.1f um to its buffers" [$gate getName] \
    [microns [expr {abs($gate_x - $x) + abs($gate_y - $y)}]]]
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------------------

# The shift constraints hold every clock gate's SE pin at 0 for the timer
# while scan_en is 1. A scan flop that shared a scan_en net with gate SE pins
# then read 0 in sign-off's crossing search and its neighbour read 1, so a
# synchronizer's first stage fed nothing in shift. The gates' SE pins get a
# scan_en net of their own, which repair buffers later.
set scan_en_port [[$block findBTerm scan_en] getNet]
set gate_enable_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_enable_pins [$inst findITerm SE]
  }
}
set port_buffer [[lindex [input_loads $scan_en_port] 0] getInst]
set gate_enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_en_gates_buffer]
set gate_enable_net [odb::dbNet_create $block scan_en_gates]
[$gate_enable_buffer findITerm A] connect $scan_en_port
[$gate_enable_buffer findITerm Y] connect $gate_enable_net
foreach iterm $gate_enable_pins {
  $iterm disconnect
  $iterm connect $gate_enable_net
}
$gate_enable_buffer setLocation {*}[$port_buffer getLocation]
$gate_enable_buffer setPlacementStatus PLACED
puts "Clock gate SE pins on their own scan_en net: [llength $gate_enable_pins]"
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Trees of the other clocks
# ------------------------------------------------------------------------------

# clk_ul and clk_div2 each serve one interface in one place, and the
# builder's trees meet their limits. clk_ring reaches the twiddle registers
# beside the twiddle RAM as well, and its builder tree spread over 132 ps. Leaf clusters of 25 sinks within 45 um keep the
# leaf nets short. The platform's clock wire estimate is 51 ohm/um. The
# global router keeps every clock net that drives no register to M6 and
# M7, with 12 ohm/um against M5's 19, and the estimate follows it.
set_wire_rc -clock -layers {M6 M7}
set div2_net [[[dict get $mux_buffers u_div2_mux] findITerm Y] getNet]

clock_tree_synthesis \
  -clk_nets "[$div2_net getName] clk_ul" \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 25 \
  -sink_clustering_max_diameter 45 \
  -apply_ndr none

# ------------------------------------------------------------------------------
# Global trees
# ------------------------------------------------------------------------------

# Every region root (a clock gate, a free region's buffer or an SRAM's
# buffer) hangs from a tap, and the taps from the root buffers, directly or
# through one level of nodes, so every tap is at the same depth. A clock of
# up to 16 roots gets one tap, up to 64 one level of taps, and more a level
# of nodes as well. A BUFx24 tap was 2 ps slower than a BUFx16f at the
# latest sink (R29).
set node_buffer BUFx24_ASAP7_75t_SL
set tap_buffer  BUFx16f_ASAP7_75t_SL
set tap_fanout  16

proc pin_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [$inst getLocation]
}

proc pins_centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ------------------------------------------------------------------------------
# Skeleton sites
# ------------------------------------------------------------------------------

# Trunk, node and tap buffers stand where the tree puts them, moved only to
# the nearest free site of a row outside the fences, and are then fixed so
# that the legalizer moves the logic instead. Legalized with the logic, R24's
# taps for the north macro row stood up to 75 um from their roots.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set fence_boxes {}
foreach group [$block getGroups] {
  if {[$group getRegion] eq "NULL"} continue
  foreach box [[$group getRegion] getBoundaries] {
    lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set skeleton_boxes {}
set fixed_boxes [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend fixed_boxes [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

proc skeleton_site {inst x y} {
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  set best_distance -1
  foreach row $::row_boxes {
    lassign $row x0 y0 x1 y1 site orient
    if {$x1 - $x0 < $width} continue
    set distance_y [expr {abs($y0 - $y)}]
    if {$best_distance >= 0 && $distance_y >= $best_distance} continue
    set column [expr {int(round((min(max($x, $x0), $x1 - $width) - $x0) / double($site)))}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24} {
      set cx [expr {$x0 + ($column + $step) * $site}]
      if {$cx < $x0 || $cx + $width > $x1} continue
      set box [list $cx $y0 [expr {$cx + $width}] [expr {$y0 + $height}]]
      set fixed [expr {[dict exists $::fixed_boxes $y0] ? [dict get $::fixed_boxes $y0] : {}}]
      if {[overlaps $box $::fence_boxes] || [overlaps $box $::skeleton_boxes] || [overlaps $box $fixed]} continue
      set distance [expr {abs($cx - $x) + $distance_y}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [concat $box $orient]
        set best_distance $distance
      }
      break
    }
  }
  lassign $best cx cy cx1 cy1 orient
  $inst setOrient $orient
  $inst setLocation $cx $cy
  $inst setPlacementStatus FIRM
  lappend ::skeleton_boxes [lrange $best 0 3]
  return [microns $best_distance]
}

proc fix_skeleton {} {
  set moved 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![regexp {^clkbuf_clk_[a-z0-9]+_(node|tap|trunk|reach_[0-9]+_trunk)_[0-9]+$} [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    lassign [$inst getLocation] x y
    set moved [expr {max($moved, [skeleton_site $inst $x $y])}]
    incr count
  }
  puts [format "Skeleton: %d cells fixed, furthest %.1f um from its place" $count $moved]
}

set node_index 0
# A tap drives its roots from their centroid. A root far from its tap
# gets repeaters on the way. On R23 clk_ring's one tap stood at the
# centroid of eleven roots in the west, and its twelfth root, about 300 um
# east, read 346 ps of slew at SS on the routed wire against the kit's 320
# ps. The wire's slew grows with the square of its length, so a root beyond
# one and a half trunk pitches (195 um) gets the trunk's stages.
proc build_tap {net loads name} {
  lassign [pins_centroid $loads] x y
  set buffer [add_clock_buffer $net $loads $x $y ${name}_tap_$::node_index $::tap_buffer]
  set tap_net [[$buffer findITerm Y] getNet]
  lassign [$buffer getLocation] tap_x tap_y
  foreach load $loads {
    lassign [pin_location $load] load_x load_y
    if {abs($load_x - $tap_x) + abs($load_y - $tap_y) > 1.5 * $::trunk_pitch} {
      build_trunk $tap_net $load $tap_x $tap_y ${name}_reach_$::node_index 1
    }
  }
  incr ::node_index
  return $buffer
}

# A node between the root and a group of taps stands on the line from the
# root to the taps' centroid. An unbuffered hop's delay grows with the
# square of its length, so the node goes where the longest of root hop
# squared plus tap hop squared is least, and no tap's path through it may
# be longer than the direct path to the farthest tap. At the centroid of
# its taps, R27's node 17 sent a sink 40 um from the root 151 um out and
# back, and that sink was the latest of clk_core. As far out as that path
# rule allows, R29's trial put a node 176 um from the root.
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc node_place {root points} {
  set center [list 0.0 0.0]
  foreach point $points {
    set center [list [expr {[lindex $center 0] + [lindex $point 0]}] [expr {[lindex $center 1] + [lindex $point 1]}]]
  }
  set center [lmap value $center {expr {$value / [llength $points]}}]
  set limit [tcl::mathfunc::max {*}[lmap point $points {manhattan $root $point}]]
  set best $root
  set best_cost -1
  for {set step 0} {$step <= 20} {incr step} {
    set fraction [expr {$step / 20.0}]
    set place [list [expr {[lindex $root 0] + $fraction * ([lindex $center 0] - [lindex $root 0])}] \
                    [expr {[lindex $root 1] + $fraction * ([lindex $center 1] - [lindex $root 1])}]]
    set hop [manhattan $root $place]
    set longest 0
    set cost 0
    foreach point $points {
      set tap_hop [manhattan $place $point]
      set longest [expr {max($longest, $hop + $tap_hop)}]
      set cost [expr {max($cost, double($hop) * $hop + double($tap_hop) * $tap_hop)}]
    }
    if {$longest > $limit + 1} continue
    if {$best_cost < 0 || $cost < $best_cost} {
      set best $place
      set best_cost $cost
    }
  }
  return $best
}

# A straight run of buffers from a start point to a pin. The trunk runs on
# M6 and M7, at 12 ohm/um against M5's 19, where about 180 um between BUFx24
# stages is near the fastest. From the port to the root (178 um at SS) one
# stage took 68 ps and two took 86 ps (R29). The first stage stands at the
# start point where the start is a weak port driver.
set trunk_pitch [expr {180 * $dbu}]
proc build_trunk {net load start_x start_y name first} {
  lassign [pin_location $load] end_x end_y
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set stages [expr {max(1, int(round($length / double($::trunk_pitch))))}]
  set tail $load
  for {set n [expr {$stages - 1}]} {$n >= $first} {incr n -1} {
    set fraction [expr {$n / double($stages)}]
    set x [expr {$start_x + ($end_x - $start_x) * $fraction}]
    set y [expr {$start_y + ($end_y - $start_y) * $fraction}]
    set buffer [add_clock_buffer $net [list $tail] $x $y ${name}_trunk_$n $::trunk_buffer]
    set tail [$buffer findITerm A]
  }
  puts [format "Trunk %-8s %d stages, %.0f um" $name [expr {$stages - $first}] [microns $length]]
}

# The root stands on the line of the clock's entry, at the point where the
# paths to the farthest roots east of it and back to the farthest west of it
# are equal, so no root is reached through a detour past the entry. R27's
# root, at the centroid of its taps, stood 20 um off that line.
proc root_place {loads start_x start_y} {
  set east 0
  set west -1e12
  foreach load $loads {
    lassign [pin_location $load] x y
    set dx [expr {$x - $start_x}]
    set dy [expr {abs($y - $start_y)}]
    set east [expr {max($east, $dx + $dy)}]
    set west [expr {max($west, $dy - $dx)}]
  }
  return [list [expr {$start_x + max(0, ($east - $west) / 2.0)}] $start_y]
}

# Taps for each quarter around the root, in proportion to its roots. A
# quarter's taps then all lie on one side of the root in x and in y.
proc quarter_groups {loads root count} {
  lassign $root root_x root_y
  set quarters [dict create]
  foreach load $loads {
    lassign [pin_location $load] x y
    dict lappend quarters [expr {$x >= $root_x}][expr {$y >= $root_y}] $load
  }
  set per_tap [expr {[llength $loads] / double($count)}]
  set groups {}
  dict for {quarter members} $quarters {
    set taps [expr {max(1, int(round([llength $members] / $per_tap)))}]
    lappend groups [expr {$taps > 1 ? [balanced_kmeans $members $taps] : [list $members]}]
  }
  return $groups
}

# Roots go to their nearest tap by k-means, since halves by the median put
# R24's west-band registers under a tap 150 um away in the north row. A
# tree of one level gets a tap for about eight roots, and one of two levels
# twenty taps. With four taps, clk_div4's latest regions hung 64 ps below
# their tap (R29).
proc build_global {net loads start_x start_y name first} {
  set depth [expr {max(0, int(ceil(log([llength $loads] / double($::tap_fanout)) / log(4))))}]
  if {$depth > 2} {
    puts "Error: $name has [llength $loads] roots, more than two levels of nodes"
    exit 1
  }
  set root [root_place $loads $start_x $start_y]
  if {$depth == 0} {
    set top [build_tap $net $loads $name]
    lassign [$top getLocation] x y
    puts [format "Global tree %-8s %d roots, one tap at %.1f %.1f um" $name [llength $loads] [microns $x] [microns $y]]
    build_trunk $net [$top findITerm A] $start_x $start_y $name $first
    return
  }

  # Taps, and a node for each four taps of a quarter
  if {$depth == 1} {
    set quarters [list [balanced_kmeans $loads [expr {max(4, int(ceil([llength $loads] / 8.0)))}]]]
  } else {
    set quarters [quarter_groups $loads $root 20]
  }
  set inputs {}
  foreach groups $quarters {
    set taps [lmap group $groups {[build_tap $net $group $name] findITerm A}]
    if {$depth == 1 || [llength $taps] <= 2} {
      lappend inputs {*}$taps
      continue
    }
    set count [expr {int(ceil([llength $taps] / 4.0))}]
    foreach node_taps [expr {$count > 1 ? [balanced_kmeans $taps $count 4] : [list $taps]}] {
      lassign [node_place $root [lmap tap $node_taps {[$tap getInst] getLocation}]] x y
      set node [add_clock_buffer $net $node_taps $x $y ${name}_node_$::node_index $::node_buffer]
      puts [format "Node of %-8s %d taps at %.1f %.1f um" $name [llength $node_taps] [microns $x] [microns $y]]
      incr ::node_index
      lappend inputs [$node findITerm A]
    }
  }

  # Two root buffers side by side, one for the inputs west of the root and
  # one for those east of it, on one trunk. One buffer for all of them made
  # clk_core 5 ps later (R29).
  set halves [dict create west {} east {}]
  foreach input $inputs {
    dict lappend halves [expr {[lindex [[$input getInst] getLocation] 0] < [lindex $root 0] ? "west" : "east"}] $input
  }
  set tops {}
  dict for {half members} $halves {
    if {![llength $members]} continue
    lappend tops [add_clock_buffer $net $members {*}$root ${name}_node_$::node_index $::node_buffer]
    incr ::node_index
  }
  puts [format "Global tree %-8s %d roots, %d levels of nodes, %d root buffers at %.1f %.1f um" \
    $name [llength $loads] $depth [llength $tops] [microns [lindex $root 0]] [microns [lindex $root 1]]]
  set first_top [lindex $tops 0]
  build_trunk $net [$first_top findITerm A] $start_x $start_y $name $first
  foreach top [lrange $tops 1 end] {
    [$top findITerm A] disconnect
    [$top findITerm A] connect [[$first_top findITerm A] getNet]
  }
}

# clk_core enters on the west edge. The divider cluster stays on the port
# net and gets its own buffer below.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] + 2 * $dbu}]
set port_y [$port_box yMin]
set core_roots {}
foreach iterm [input_loads $root_net] {
  if {[lsearch -exact $cluster_pins $iterm] < 0} {
    lappend core_roots $iterm
  }
}
build_global $root_net $core_roots $port_x $port_y clk_core 0

set div4_buffer [dict get $mux_buffers u_div4_mux]
set div4_net [[$div4_buffer findITerm Y] getNet]
build_global $div4_net [input_loads $div4_net] {*}[$div4_buffer getLocation] clk_div4 1

set ring_box [[lindex [[$block findBTerm clk_ring] getBPins] 0] getBBox]
build_global $ring_net [input_loads $ring_net] [expr {[$ring_box xMax] + 2 * $dbu}] [$ring_box yMin] clk_ring 0

foreach iterm $cluster_pins {
  $iterm connect $root_net
}
fix_skeleton

# Trunk and node nets are long, so they take twice the spacing on M6 and M7,
# where they run. A width of twice the minimum is not in the layers' width
# table (M6.W.3, M7.W.3), and the next listed width, 160 nm, blocks five
# to seven tracks, so a hop that needs less resistance gets a buffer.
create_ndr -name clock_skeleton -width {M1:M9 *1} -spacing {M1:M5 *1 M6:M7 *2 M8:M9 *1}
set skeleton_nets 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_clk_[a-z0-9]+_(node|trunk|reach_[0-9]+_trunk)_[0-9]+$} [$inst getName]]} {
    assign_ndr -ndr clock_skeleton -net [[[$inst findITerm Y] getNet] getName]
    incr skeleton_nets
  }
}
puts "Skeleton nets with the double-spacing rule: $skeleton_nets"

# ------------------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------------------

# Each spare flop takes the nearest leaf net of its clock below a free
# region, within 30 um and with at most 18 sinks, so that the regions,
# taps and nodes stay as they were built. A spare flop with no such leaf
# has its clock pin tied low, on the tie net of its D pin, and an ECO that
# uses it connects it to the nearest leaf net of its domain.
set spare_reach [expr {30 * $dbu}]
set spare_leaf_sinks 18
set free_leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clkbuf_(clk_[a-z0-9]+)_free_[0-9]+$} [[$driver getInst] getName] -> clock]} continue
  lappend free_leaves [list $inst $clock]
}
set spare_lines {}
set spare_tied 0
foreach entry $spare_flops {
  lassign $entry iterm net
  set flop [$iterm getInst]
  set clock [expr {$net eq $root_net ? "clk_core" : $net eq $ring_net ? "clk_ring" : "clk_div4"}]
  lassign [$flop getLocation] x y
  set best {}
  set best_distance -1
  foreach leaf $free_leaves {
    lassign $leaf inst leaf_clock
    if {$leaf_clock ne $clock} continue
    set leaf_net [[$inst findITerm Y] getNet]
    if {[llength [input_loads $leaf_net]] >= $spare_leaf_sinks} continue
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance <= $spare_reach && ($best_distance < 0 || $distance < $best_distance)} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    $iterm connect [[$best findITerm Y] getNet]
    lappend spare_lines [format "%-28s %-10s %-24s %6.1f" [$flop getName] $clock [$best getName] [microns $best_distance]]
  } else {
    set tie_net [[$flop findITerm D] getNet]
    $tie_net setDoNotTouch 0
    $iterm connect $tie_net
    $tie_net setDoNotTouch 1
    lappend spare_lines [format "%-28s %-10s %-24s %6s" [$flop getName] $clock tied_low -]
    incr spare_tied
  }
}
set handle [open $report_dir/5_1_spares_clock.rpt w]
puts $handle "# Spare flop clock pins, leaf buffer and distance in um"
puts $handle ""
puts $handle [format "%-28s %-10s %-24s %6s" flop clock leaf um]
puts $handle [join $spare_lines \n]
close $handle
puts "Spare flops: [llength $spare_flops], [expr {[llength $spare_flops] - $spare_tied}] on leaf nets, $spare_tied tied low"

global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Padding at the region roots
# ------------------------------------------------------------------------------

# Each region root whose latest sink is early gets delay buffers in front of
# it, placed at the root, until it meets the latest sink of its clock. One
# BUFx4 into another adds about 23 ps at SS, but the first one in front of a
# gate took up to 39 ps with its wire, so a region gets a buffer only for
# each 35 ps it is early and never passes the target, and the latest sink's
# path carries no delay buffer. R24 matched mean arrivals, which padded its
# latest sink by 48 ps. A second pass takes up what the legalizer moves,
# against the first pass's target, since a new target would creep later
# with every pass.
set delay_step_ps 23.0
set pad_step_ps   35.0

proc region_roots {net} {
  set roots {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [input_loads $current] {
      set name [[$iterm getInst] getName]
      if {[regexp {^clkbuf_.*_(node|tap|trunk)_[0-9]+$} $name]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend roots $iterm
      }
    }
  }
  return $roots
}

set pad_targets [dict create]
proc pad_roots {net name} {
  set roots {}
  foreach iterm [region_roots $net] {
    set inst [$iterm getInst]
    if {[lsearch -exact $::cluster_pins $iterm] >= 0} continue
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set sinks [sinks_below [[$inst findITerm $output] getNet]]
    if {[llength $sinks] == 0} continue
    lappend roots [list $iterm [latest_arrival $sinks]]
  }
  set earliest [tcl::mathfunc::min {*}[lmap root $roots {lindex $root 1}]]
  if {![dict exists $::pad_targets $name]} {
    dict set ::pad_targets $name [tcl::mathfunc::max {*}[lmap root $roots {lindex $root 1}]]
  }
  set latest [dict get $::pad_targets $name]
  set added 0
  foreach root $roots {
    lassign $root iterm latest_sink
    set count [expr {int(floor(($latest - $latest_sink) / $::pad_step_ps))}]
    if {$count > 0} {
      add_delay $iterm $count $name
      incr added $count
    }
  }
  puts [format "Regions %-8s %3d roots, latest sinks %.1f to %.1f ps, %d delay buffers" \
    $name [llength $roots] $earliest $latest $added]
  foreach root [lrange [lsort -real -decreasing -index 1 $roots] 0 4] {
    lassign $root iterm latest_sink
    lassign [[$iterm getInst] getLocation] x y
    puts [format "  late region %-48s %6.1f %6.1f um %6.1f ps" [[$iterm getInst] getName] [microns $x] [microns $y] $latest_sink]
  }
}

foreach pass {1 2} {
  pad_roots $root_net clk_core
  pad_roots $div4_net clk_div4
  pad_roots $ring_net clk_ring
  detailed_placement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Root cluster and bypass legs
# ------------------------------------------------------------------------------

# The divider flops and the synchronizer at the root get one buffer on the
# port net, as every other register has.
set cluster_flops {}
set bypass_pins {}
foreach iterm $cluster_pins {
  if {[string match *_mux.u_cell [[$iterm getInst] getName]]} {
    lappend bypass_pins $iterm
  } else {
    lappend cluster_flops $iterm
  }
}
set cluster_buffer [add_clock_buffer $root_net $cluster_flops {*}[centroid $cluster_flops] clk_core_cluster BUFx16f_ASAP7_75t_SL]
$cluster_group addInst $cluster_buffer
detailed_placement
estimate_parasitics -placement

# In shift mode each multiplexer passes clk_core from its bypass input,
# which would skip the divider flop's clock-to-output delay. Delay buffers
# in front of the bypass input match it to the divider leg at SS.
foreach iterm $bypass_pins {
  set mux [$iterm getInst]
  set divider_leg [arrival [get_pins [$mux getName]/A1]]
  set bypass_leg [arrival [get_pins [$mux getName]/B1]]
  set count [expr {int(floor(($divider_leg - $bypass_leg) / $delay_step_ps + 0.5))}]
  set net $root_net
  for {set n 0} {$n < $count} {incr n} {
    set delay [add_clock_buffer $net [list $iterm] {*}[$mux getLocation] [lindex [split [$mux getName] .] 1]_bypass_$n $delay_buffer]
    $cluster_group addInst $delay
    set net [$iterm getNet]
  }
  puts [format "%-32s divider leg %.1f ps, bypass leg %.1f ps, %d delay buffers" [$mux getName] $divider_leg $bypass_leg $count]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

proc pins_on_clock {pattern clock} {
  set values {}
  foreach pin [get_pins -of_objects [get_cells $pattern]] {
    if {![get_property $pin is_register_clock]} continue
    if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend values [arrival $pin]
    }
  }
  return $values
}

proc middle {values} {
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# Each divided clock is centered on the clk_core registers and SRAMs it
# exchanges data with. An early divided clock gets delay buffers behind its
# multiplexer's buffer, one at a time until it is less than half a buffer
# early. R29's trial took two buffers for a gap of 42 ps and ended 21 ps
# late, since a buffer behind the multiplexer added 31 ps where 23 were
# assumed. A late divided clock is reported. The partners keep their
# places in the tree, and none of them is fed ahead of the root.
set crossings {
  clk_div4 u_grid.u_sram_g*.g_macro.u_macro u_grid.sram_* u_div4_mux
  clk_div2 u_out.*                          u_out.*        u_div2_mux
}
foreach {clock partners registers mux} $crossings {
  set buffer [dict get $mux_buffers $mux]
  set net [[$buffer findITerm Y] getNet]
  set count 0
  set step $delay_step_ps
  set gap [expr {[middle [pins_on_clock $partners clk_core]] - [middle [pins_on_clock $registers $clock]]}]
  set first_gap $gap
  while {$gap > $step / 2.0} {
    set loads [input_loads $net]
    set delay [add_clock_buffer $net $loads {*}[$buffer getLocation] ${mux}_delay_$count $delay_buffer]
    $cluster_group addInst $delay
    set net [[$delay findITerm Y] getNet]
    estimate_parasitics -placement
    set next [expr {[middle [pins_on_clock $partners clk_core]] - [middle [pins_on_clock $registers $clock]]}]
    set step [expr {max($gap - $next, 1.0)}]
    set gap $next
    incr count
  }
  puts [format "%-8s %+7.1f ps from clk_core, %d delay buffers behind %s, %+7.1f ps after" $clock $first_gap $count $mux $gap]
}
detailed_placement
estimate_parasitics -placement

foreach {clock partners registers mux} $crossings {
  puts [format "%-8s %s at %.1f ps, clk_core %s at %.1f ps" $clock \
    $registers [middle [pins_on_clock $registers $clock]] $partners [middle [pins_on_clock $partners clk_core]]]
}

# ------------------------------------------------------------------------------
# Propagated clocks and setup repair
# ------------------------------------------------------------------------------

# The constraints are read again so that the port budgets take their
# reference pins from the built trees.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
write_db $build_dir/5_1_tree.odb

proc std_cell_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr count
    }
  }
  return $count
}

proc setup_figures {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

set tree_cells [std_cell_count]
set tree_figures [setup_figures]

# The copies of a clock gate share one enable net, which reached 124 fF
# and 477 ps of slew with the copies spread over the die.
repair_design
repair_timing -setup -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_db $build_dir/5_1_cts.odb

set handle [open $report_dir/5_1_cts.rpt w]
puts $handle "# 5_1_cts, slow corner (SS), propagated clocks, placement parasitics"
puts $handle ""
puts $handle [format "%-28s %12s %12s" figure after_tree after_repair]
puts $handle [format "%-28s %12d %12d" std_cells $tree_cells [std_cell_count]]
foreach name {wns_setup_slow_ps tns_setup_slow_ps} before $tree_figures after [setup_figures] {
  puts $handle [format "%-28s %12.1f %12.1f" $name $before $after]
}

# Late arrivals, root cluster left out
set cluster_names [lmap inst [$cluster_group getInsts] {$inst getName}]
set domains [dict create]
set domain_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[get_full_name $inst] in $cluster_names} continue
  if {[string match ICG* [get_property $inst ref_name]]} continue
  foreach clock [get_property $pin clocks] {
    dict lappend domains [get_name $clock] [arrival $pin]
    dict lappend domain_pins [get_name $clock] $pin
  }
}
puts $handle ""
puts $handle [format "%-10s %6s %9s %9s %9s %9s" clock sinks min_ps mean_ps max_ps skew_ps]
dict for {clock values} $domains {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $handle [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock [llength $values] \
    $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}

# Stage by stage to the latest and the earliest sink of each clock
proc clock_stages {pin} {
  set name [get_full_name [$pin instance]]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set iterm [$inst findITerm [get_name [$pin port]]]
  set stages {}
  while {1} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [[$iterm getInst] getLocation] x y
    set stages [linsert $stages 0 [format "  %-58s %-24s %6.1f %6.1f %8.1f" $name \
      [[[$iterm getInst] getMaster] getName] [microns $x] [microns $y] [arrival [get_pins $name]]]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [switch -glob $master {
      ICG*  {string cat CLK}
      DFF*  {string cat CLK}
      AO22* {string cat A1}
      default {string cat A}
    }]
    set iterm [$inst findITerm $input]
  }
  return [join $stages \n]
}

puts $handle ""
puts $handle [format "  %-58s %-24s %6s %6s %8s" pin cell x_um y_um arrival_ps]
foreach clock [dict keys $domains] {
  set pins [dict get $domain_pins $clock]
  set sorted [lsort -real -command {apply {{a b} {expr {[arrival $a] < [arrival $b] ? -1 : 1}}}} $pins]
  foreach {label pin} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
    puts $handle "$clock $label"
    puts $handle [clock_stages $pin]
  }
}
close $handle

append_report $report_dir/5_1_cts.rpt {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}}
