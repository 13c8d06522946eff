# ------------------------------------------------------------------------------
# cts.tcl   Clock trees and timing repair at both corners
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_corner_libraries
read_db $build_dir/4_place.odb
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
read_constraints

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Sinks kept from the tree builder
# ------------------------------------------------------------------------------

# The divider cluster is clocked straight from the clk_core port, so that
# the divided trees start one divider delay after the root rather than a
# whole tree late. Its flops and the multiplexers' bypass inputs leave the
# port net here and return to it once the trees are built.
set root_net [[$block findBTerm clk_core] getNet]
set cluster_pins {}
foreach inst [[$block findGroup divider_cluster] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $root_net} {
      lappend cluster_pins $iterm
      $iterm disconnect
    }
  }
}

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of their registers. Each SRAM clock pin leaves its net here and gets
# a buffer beside the nearest leaf of that net's tree afterwards.
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      dict lappend macro_pins [$inst getName] [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# ------------------------------------------------------------------------------
# Divider outputs
# ------------------------------------------------------------------------------

# Every divided tree starts behind a divider flop, an inverter and a clock
# multiplexer, all of the smallest size from synthesis. The flop and the
# inverter are upsized here, and each multiplexer gets a buffer beside it
# once the trees are built.
set divider_muxes {u_clock_reset.u_div2_mux.u_cell u_clock_reset.u_div4_mux.u_cell}
set db [ord::get_db]
foreach name $divider_muxes {
  set inverter [[[[$block findInst $name] findITerm A1] getNet] getFirstOutput]
  set flop [[[[$inverter getInst] findITerm A] getNet] getFirstOutput]
  [$inverter getInst] swapMaster [$db findMaster INVx3_ASAP7_75t_L]
  [$flop getInst] swapMaster [$db findMaster DFFHQNx3_ASAP7_75t_L]
}

# Each clock gate drives a tree of up to 1,400 sinks from the root of its
# branch, and ICGx1 from synthesis is too weak for that.
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um. The trees are routed on
# the upper layers, and M5's 19 ohm/um gives the builder a truer spacing.
set_wire_rc -clock -layer M5

# SLVT buffers keep clk_core's insertion about 50 ps lower than LVT ones.
# The root nets' default rule stops repair_timing later (ODB-0445), so the
# trees are built without one.
set clock_buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

foreach iterm $cluster_pins {
  $iterm connect $root_net
}

# A buffer of the tree's own size between a net and some of its loads
proc add_clock_buffer {input_net loads x y name} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_buffer] clkbuf_$name]
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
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

# Buffers added at the multiplexers join the cluster's fence, or the
# legalizer moves them out of it, up to 100 um away.
set cluster_group [$block findGroup divider_cluster]
foreach name $divider_muxes {
  set mux [$block findInst $name]
  set net [[$mux findITerm Y] getNet]
  $cluster_group addInst [add_clock_buffer $net [input_loads $net] {*}[$mux getLocation] [lindex [split $name .] 1]]
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Buffers of the tree below a net that drive at least one sink. Dummy loads
# have no output net and count as sinks.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net NULL]
  while {[llength $pending]} {
    set pending [lassign $pending current driver]
    set is_leaf 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet] $inst
      } else {
        set is_leaf 1
      }
    }
    if {$is_leaf && $driver ne "NULL"} {
      lappend leaves $driver
    }
  }
  return $leaves
}

set macro_buffers [dict create]
set index 0
dict for {name pins} $macro_pins {
  set net [lindex $pins 0 1]
  set box [[lindex $pins 0 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  set distance 0
  foreach leaf [tree_leaves $net] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $leaf
      set distance $d
    }
  }
  if {$nearest eq ""} {
    foreach pin $pins {
      [lindex $pin 0] connect $net
    }
    puts [format "Macro %-40s on %s, no tree below it" $name [$net getName]]
    continue
  }

  # The new buffer stands level with the leaf, fed by the leaf's own input.
  set loads [lmap pin $pins {lindex $pin 0}]
  dict set macro_buffers $name [add_clock_buffer [[$nearest findITerm A] getNet] $loads $x $y macro_$index]
  puts [format "Macro %-40s beside %-36s %6.1f um" $name [$nearest getName] [expr {$distance / double($dbu)}]]
  incr index
}
global_connect

# ------------------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------------------

# The constraints are read again so that the port budgets take their
# reference pins from the built trees.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Long branch wires
# ------------------------------------------------------------------------------

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The builder leaves a few branch nets over 100 um long with their loads
# bunched at the far end, which puts those registers 100 ps late. Loads more
# than 60 ps of wire from their driver get a buffer among them.
set long_wire_ps 60.0
set drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_buffer && [[$inst findITerm Y] getNet] ne "NULL"} {
    lappend drivers $inst
  }
}
set index 0
foreach driver $drivers {
  set net [[$driver findITerm Y] getNet]
  set start [arrival [get_pins [$driver getName]/Y]]
  set far {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[arrival $pin] - $start > $long_wire_ps} {
      lappend far $iterm
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
  }
  if {[llength $far]} {
    set count [llength $far]
    add_clock_buffer $net $far [expr {$x / $count}] [expr {$y / $count}] branch_$index
    incr index
  }
}
puts "Long branch wires split: $index"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Middle of the arrival range of one clock's register and SRAM clock pins
proc mid_arrival {pattern clock} {
  set values {}
  foreach pin [get_pins -of_objects [get_cells $pattern]] {
    if {![get_property $pin is_register_clock]} continue
    if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend values [arrival $pin]
    }
  }
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# Buffers in series behind a buffer, which keeps its loads at their end
proc add_delay {buffer count name group} {
  for {set n 0} {$n < $count} {incr n} {
    set net [[$buffer findITerm Y] getNet]
    set buffer [add_clock_buffer $net [input_loads $net] {*}[$buffer getLocation] ${name}_delay_$n]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
  }
}

# The divided registers of each crossing unit are centered on the arrivals
# of the clk_core registers and SRAMs they exchange data with. An early
# divided clock gets buffers behind its multiplexer, and a late one gets
# them in front of the SRAMs it writes. One step is a BUFx12 into another
# at SS with the 5% derate.
set delay_step 19.0
set crossings {
  clk_div4 u_grid.u_sram_g*.g_macro.u_macro u_grid.sram_* u_div4_mux
  clk_div2 u_out.*                          u_out.*        u_div2_mux
}
foreach {clock partners registers mux} $crossings {
  set gap [expr {[mid_arrival $partners clk_core] - [mid_arrival $registers $clock]}]
  set count [expr {int(round(abs($gap) / $delay_step))}]
  if {$gap > 0} {
    add_delay [$block findInst clkbuf_$mux] $count $mux $cluster_group
    puts [format "%-8s %+7.1f ps, %d buffers behind %s" $clock $gap $count $mux]
    continue
  }
  dict for {name buffer} $macro_buffers {
    if {[string match $partners $name]} {
      add_delay $buffer $count [string map {. _} $name] NULL
      puts [format "%-8s %+7.1f ps, %d buffers in front of %s" $clock $gap $count $name]
    }
  }
}
detailed_placement
estimate_parasitics -placement
foreach {clock partners registers mux} $crossings {
  puts [format "%-8s %s centered at %.1f ps, %s at %.1f ps" $clock \
    $registers [mid_arrival $registers $clock] $partners [mid_arrival $partners clk_core]]
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

proc std_cell_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr count
    }
  }
  return $count
}

proc slack_ps {scene min_max} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e12}]
}

proc tns_ps {scene min_max} {
  return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max] * 1e12}]
}

set tree_cells [std_cell_count]
set tree_figures [list [slack_ps slow max] [tns_ps slow max] [slack_ps fast min] [tns_ps fast min]]

# Hold is repaired with a margin against the flat sign-off, which reads hold
# a few ps worse than the flow.
repair_timing -setup -verbose
repair_timing -hold -hold_margin 10.0 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_db $build_dir/5_cts.odb

set handle [open $report_dir/5_cts.rpt w]
puts $handle "# 5_cts, slow (SS) and fast (FF) corners, propagated clocks, placement parasitics"
puts $handle ""
puts $handle [format "%-28s %12s %12s" figure after_tree after_repair]
puts $handle [format "%-28s %12d %12d" std_cells $tree_cells [std_cell_count]]
foreach name {wns_setup_slow_ps tns_setup_slow_ps worst_hold_fast_ps tns_hold_fast_ps} \
        before $tree_figures \
        after [list [slack_ps slow max] [tns_ps slow max] [slack_ps fast min] [tns_ps fast min]] {
  puts $handle [format "%-28s %12.1f %12.1f" $name $before $after]
}

# Late arrivals at the slow corner, root cluster left out
set cluster_names [lmap inst [$cluster_group getInsts] {$inst getName}]
set domains [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[get_full_name $inst] in $cluster_names} continue
  if {[string match ICG* [get_property $inst ref_name]]} continue
  foreach clock [get_property $pin clocks] {
    dict lappend domains [get_name $clock] [arrival $pin]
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
close $handle

tee -file $report_dir/5_cts.rpt -append {report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}}
tee -file $report_dir/5_cts.rpt -append {report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded}
