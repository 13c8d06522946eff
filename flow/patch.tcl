# ------------------------------------------------------------------------------
# patch.tcl   Hold patch on the routed database after the swaps, one step a session
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# After the threshold-voltage swaps (flow/eco_vt.tcl) slew at SS and hold at
# FF are repaired once more, and only the nets that the repairs touch are
# routed again; every other wire stays. On R27 one grid write path
# (u_grid.sram_wdata_q[32] to u_grid.u_sram_g1 wd_in[32]) read -1.5 ps at FF
# in func after the swaps, whose cells were already of the slowest flavour,
# so no swap could slow it. On R30 sign-off's electrical check found five
# clock gate SE pins on one repair buffer's net 0.01 to 3.0 ps over the
# kit's 320 ps slew limit, which the flow's own extraction read alike.
# Also on R30, the grid SRAMs' clk_core pins read 277 to 299 ps at SS on
# sign-off's parasitics and the clk_div4 registers that drive their inputs
# 338 ps on average, a crossing skew of 68.1 ps against the 60 ps of the
# specification's budget (DR-34): the crossing step delays each grid SRAM's
# clock pin towards the drivers' arrival.
#
# Steps (PATCH_STEP): crossing, slew and clock_slew, each on the SPEF that
# flow/eco.tcl's extract step wrote of its input (PATCH_SPEF), then
# route_first, which routes the nets that they touched; then hold_func and
# hold_shift on the extraction of that routed database, and route.
# Extraction and timing of the result are flow/eco.tcl's extract and time
# steps (mk/eco.mk).
set step $::env(PATCH_STEP)
set steps {
  crossing    {6_vt.odb                   6_6_patch_crossing.odb     func}
  slew        {6_6_patch_crossing.odb     6_7_patch_slew.odb         func}
  clock_slew  {6_7_patch_slew.odb         6_7_patch_clock_slew.odb   func}
  route_first {6_7_patch_clock_slew.odb   6_7_patch_route_first.odb  func}
  hold_func   {6_7_patch_route_first.odb  6_8_patch_hold_func.odb    func}
  hold_shift  {6_8_patch_hold_func.odb    6_9_patch_hold_shift.odb   shift}
  route       {6_9_patch_hold_shift.odb   6_patch.odb                func}
}
if {![dict exists $steps $step]} {
  puts "Error: PATCH_STEP '$step' is none of [dict keys $steps]"
  exit 1
}
lassign [dict get $steps $step] input output mode

# The margin at FF. Only the touched nets get new wires, so the other
# paths keep their slack. On R40 the nets of the buffers that the crossing
# and slew steps added had no wire when the hold steps read them, the
# clk_core tap net clknet_clk_core_tap_9 among them, so a scan hop
# captured behind u_cg_word read above the margin there and -1.7 ps at FF
# on sign-off's parasitics. Those nets are therefore routed (route_first)
# before the hold steps, which now read only their own buffers' nets
# without wire. The margin stays at 15 ps, that of the first ECO
# (flow/eco.tcl). Slew is repaired to 10% under the limit, and clock pin
# slew at TT to 10% under sign-off's 60 ps.
set hold_margin 15.0
set slew_margin 10
set clock_slew_limit_ps 60.0
set clock_slew_margin   10

# The grid SRAMs' clock pins are delayed towards this much under the mean
# arrival of their clk_div4 drivers at SS, and never past clk_core's latest
# register clock pin, by BUFx4 cells ahead of each one's macro buffer (the
# tree's delay cells, about 21 ps each at SS on R30).
set crossing_lead_ps 25.0
set crossing_buffer  BUFx4_ASAP7_75t_SL
set crossing_step_ps 21.0
set crossing_buffers_max 3

if {$step in {crossing slew route_first route}} {
  read_libraries
} elseif {$step eq "clock_slew"} {
  read_named_corner TT
} else {
  read_fast_libraries
}
read_db $build_dir/$input
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock M6-M7

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
if {![grt::have_routes]} {
  puts "Error: $input holds no global route guides"
  exit 1
}

set report [open $report_dir/6_patch_$step.rpt w]
puts $report "# 6_patch $step, $mode mode, [dict get {crossing "SS, extracted parasitics" slew "SS, extracted parasitics" clock_slew "TT, extracted parasitics" route_first routing hold_func "FF, extracted parasitics" hold_shift "FF, extracted parasitics" route routing} $step]"
puts $report ""

# ------------------------------------------------------------------------------
# Repair steps
# ------------------------------------------------------------------------------

proc slack_figures {} {
  return [list \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count]]
}

# The database instance of a timer instance, whose name the database
# keeps with escaped brackets
proc odb_inst {instance} {
  set name [get_full_name $instance]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    puts "Error: no database instance $name"
    exit 1
  }
  return $inst
}

# repair_design judges a routed net by its wire-load estimate, and on R30 it
# buffered four other nets and left the SE pins as they were. Here the
# extracted wire is judged: the loads that read over the limit less the
# margin are grouped by place, within 40 um, and each group gets a BUFx4 at
# its centroid.
proc repair_slew {} {
  set_max_transition [expr {320.0 * (1.0 - $::slew_margin / 100.0)}] [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set groups [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    lassign [[odb_inst [$pin instance]] getLocation] x y
    set placed 0
    if {[dict exists $groups $net]} {
      set net_groups [dict get $groups $net]
      for {set g 0} {$g < [llength $net_groups]} {incr g} {
        lassign [lindex $net_groups $g] gx gy pins
        if {abs($gx - $x) + abs($gy - $y) <= 40 * $::dbu} {
          lset net_groups $g [list $gx $gy [concat $pins [list $name]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend net_groups [list $x $y [list $name]]
      }
      dict set groups $net $net_groups
    } else {
      dict set groups $net [list [list $x $y [list $name]]]
    }
  }
  set index 0
  dict for {net net_groups} $groups {
    foreach group $net_groups {
      set pins [lindex $group 2]
      set sum_x 0.0
      set sum_y 0.0
      foreach name $pins {
        lassign [[odb_inst [[get_pins $name] instance]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $pins] / $::dbu}]
      set y [expr {$sum_y / [llength $pins] / $::dbu}]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pins] -location [list $x $y] \
        -buffer_name patch_slew_$index -net_name patch_slew_net_$index
      puts [format "Slew: %s, %d loads behind patch_slew_%d at %.1f %.1f um" $net [llength $pins] $index $x $y]
      incr index
    }
  }
  set_max_transition 320.0 [current_design]
}

# Clock pin slew is held to 60 ps at TT by sign-off. On R40 one register,
# u_clock_reset.u_div2_rst_sync.meta_q, lay 66 um from its leaf buffer
# (a BUFx12 whose 24 other loads lie within 50 um of it) and read 60.8 ps
# at TT on sign-off's parasitics. Here the register clock pins over the
# limit less the margin on the extracted wire at TT are grouped by net
# and by place, within 20 um, and each group gets a BUFx12 halfway
# between its leaf buffer and its centroid, which halves the wire that
# each of the two drivers sees. The touched nets have no wire until the
# route_first step, so the step's own reading afterwards (the report's
# clock_pins_over_limit) counts only the other nets; sign-off's clocks
# check reads the routed result at TT.
proc clock_slew_over {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return $over
}

proc repair_clock_slew {} {
  set limit [expr {$::clock_slew_limit_ps * (1.0 - $::clock_slew_margin / 100.0)}]
  set over [clock_slew_over $limit]
  puts [format "Clock slew: %d register clock pins over %.1f ps at TT" [llength $over] $limit]
  set groups [dict create]
  foreach entry $over {
    lassign $entry name slew
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      puts "Error: the clock net of $name has [llength $drivers] drivers"
      exit 1
    }
    set net_name [get_full_name $net]
    puts $::report [format "clock_slew_pin %s %.1f %s" $name $slew $net_name]
    lassign [[odb_inst [$pin instance]] getLocation] x y
    set placed 0
    set net_groups [expr {[dict exists $groups $net_name] ? [dict get $groups $net_name] : {}}]
    for {set g 0} {$g < [llength $net_groups]} {incr g} {
      lassign [lindex $net_groups $g] gx gy pins
      if {abs($gx - $x) + abs($gy - $y) <= 20 * $::dbu} {
        lset net_groups $g [list $gx $gy [concat $pins [list $name]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend net_groups [list $x $y [list $name]]
    }
    dict set groups $net_name $net_groups
  }
  set index 0
  dict for {net_name net_groups} $groups {
    set driver [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] 0]
    lassign [[odb_inst [$driver instance]] getLocation] dx dy
    foreach group $net_groups {
      set pins [lindex $group 2]
      set sum_x 0.0
      set sum_y 0.0
      foreach name $pins {
        lassign [[odb_inst [[get_pins $name] instance]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set cx [expr {$sum_x / [llength $pins]}]
      set cy [expr {$sum_y / [llength $pins]}]
      set x [expr {($dx + $cx) / 2.0 / $::dbu}]
      set y [expr {($dy + $cy) / 2.0 / $::dbu}]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [get_pins $pins] -location [list $x $y] \
        -buffer_name patch_clock_slew_$index -net_name patch_clock_slew_net_$index
      puts [format "Clock slew: %s, %d loads behind patch_clock_slew_%d at %.1f %.1f um (leaf buffer %s at %.1f %.1f um)" \
        $net_name [llength $pins] $index $x $y [get_full_name [$driver instance]] \
        [expr {$dx / double($::dbu)}] [expr {$dy / double($::dbu)}]]
      incr index
    }
  }
}

# Clock pins of registers and macros on a clock
proc clock_pins_on {pins clock} {
  set found {}
  foreach pin $pins {
    if {![get_property $pin is_register_clock]} continue
    if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend found $pin
    }
  }
  return $found
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The grid crossing as scripts/clock_skew.tcl reads it: the grid SRAMs'
# clk_core pins and the clk_div4 register clock pins in the fan-in of their
# inputs. Returns the SRAM clock pins and the drivers' arrivals.
proc grid_crossing {} {
  set srams [get_cells u_grid.u_sram_g*.g_macro.u_macro]
  if {[llength $srams] == 0} {
    puts "Error: no grid SRAMs (u_grid.u_sram_g*.g_macro.u_macro)"
    exit 1
  }
  set clock_pins [clock_pins_on [get_pins -of_objects $srams] clk_core]
  set inputs [get_pins -of_objects $srams -filter "direction == input"]
  set drivers [clock_pins_on [get_fanin -to $inputs -startpoints_only -flat] clk_div4]
  if {[llength $clock_pins] != [llength $srams] || [llength $drivers] == 0} {
    puts "Error: grid crossing: [llength $clock_pins] clk_core pins on [llength $srams] SRAMs, [llength $drivers] clk_div4 drivers"
    exit 1
  }
  set driver_arrivals [lmap pin $drivers {expr {[get_property $pin arrival_max_rise]}}]
  return [list $clock_pins $driver_arrivals]
}

proc crossing_figures {} {
  lassign [grid_crossing] clock_pins driver_arrivals
  set sram_arrivals [lmap pin $clock_pins {expr {[get_property $pin arrival_max_rise]}}]
  set all [concat $sram_arrivals $driver_arrivals]
  return [list [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] \
    [tcl::mathfunc::min {*}$driver_arrivals] [mean_of $driver_arrivals] [tcl::mathfunc::max {*}$driver_arrivals] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

# Latest clk_core register clock pin
proc core_latest_arrival {} {
  set latest 0.0
  foreach pin [clock_pins_on [all_registers -clock_pins] clk_core] {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && abs($value) < 1e6 && $value > $latest} {
      set latest $value
    }
  }
  return $latest
}

# BUFx4 stages ahead of load_pins, placed at the cell and timed after each,
# while the arrival at pin plus the last step stays within target. Returns
# the arrival and the number of stages.
set delay_count [dict create]

proc delay_clock {load_pins cell pin arrival target prefix} {
  lassign [[odb_inst $cell] getLocation] x y
  set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  set added 0
  set step_ps $::crossing_step_ps
  while {$arrival + $step_ps <= $target && $added < $::crossing_buffers_max} {
    set index [expr {[dict exists $::delay_count $prefix] ? [dict get $::delay_count $prefix] : 0}]
    dict set ::delay_count $prefix [expr {$index + 1}]
    insert_buffer -buffer_cell $::crossing_buffer -load_pins $load_pins -location $location \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr added
    set now [get_property [get_pins $pin] arrival_max_rise]
    set step_ps [expr {$now - $arrival}]
    set arrival $now
  }
  return [list $arrival $added]
}

# Each grid SRAM's clock pin is driven by a macro buffer of its own
# (clkbuf_macro_*, a BUFx24 behind the tree's BUFx4 delay cells). A BUFx2
# on the SRAM pin itself, about 25 fF with its wire, gave 100 ps at SS, so
# the delay goes ahead of the macro buffer: BUFx4 cells, as in the tree's
# delay chains, one at a time and timed again after each, while the pin's
# arrival plus the last step stays within the target. The legalizer takes
# each to a row beside the macro buffer.
proc repair_crossing {} {
  lassign [grid_crossing] clock_pins driver_arrivals
  set core_latest [core_latest_arrival]
  set target [expr {min([mean_of $driver_arrivals] - $::crossing_lead_ps, $core_latest)}]
  puts [format "Crossing: drivers' mean %.1f ps, clk_core latest %.1f ps, target %.1f ps" \
    [mean_of $driver_arrivals] $core_latest $target]
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    set before [get_property $pin arrival_max_rise]
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      puts "Error: the clock net of $name has [llength $drivers] drivers"
      exit 1
    }
    set driver_inst [[lindex $drivers 0] instance]
    if {![string match BUF* [get_property $driver_inst ref_name]]} {
      puts "Error: $name is driven by [get_full_name $driver_inst] ([get_property $driver_inst ref_name]), not a buffer"
      exit 1
    }
    set load [get_pins -of_objects $driver_inst -filter "direction == input"]
    lassign [delay_clock $load $driver_inst $name $before $target patch_crossing] arrival added
    puts [format "Crossing: %s behind %s %.1f -> %.1f ps, %d buffers" $name [get_full_name $driver_inst] $before $arrival $added]
    puts $::report [format "crossing_pin %s %.1f %.1f %d" $name $before $arrival $added]
  }
}

# Clock gates of clk_core whose enable comes from divided-clock registers
# take the enable at their own CLK pin, above the leaf buffers of their
# registers, so they are the earliest clk_core pins of any crossing (R40 at
# the clock tree stage: u_cg_word's copies 63.2 ps before their clk_div4
# sources at SS). A gate over the specification's 60 ps budget takes BUFx4
# stages ahead of its CLK pin, one at a time and timed after each, until it
# is within gate_crossing_lead_ps of its latest source. The registers behind
# it move by the same delay, which also brings them towards their own
# clk_div4 sources (u_grid.read_select_q). Those registers, not the gate's
# pin, bound the delay: on R40 the bound was put on the gates' pins, and the
# registers behind u_cg_word, an ICG and a leaf buffer later, came out
# 82.3 ps after clk_core's earliest register at SS on sign-off's parasitics
# (limit 80) and at 349.6 ps (insertion limit 350). The registers behind a
# gate may now reach clk_core's earliest register clock pin plus the skew
# limit, and the insertion limit, each less gate_crossing_margin_ps; on
# R40 sign-off read those registers about 4 ps later than the flow's
# extraction.
#
# The step's own timing reads the delay short: the nets that it splits keep
# no parasitics once split. On R40 u_cell_region1's two buffers read
# 34.9 ps at SS on the step's timing (233.0 to 267.9 ps), and 38.3 and
# 16.0 ps, 54.3 ps in all, at FF in sign-off's hold path report on the
# routed layout, 1.56 times as much. The room is therefore divided by
# gate_crossing_routed_ratio before it bounds the step's target. (With
# the room taken from clk_core's latest register outside the gates and
# halved, R41's first patch session delayed no gate, and the gates'
# crossings read 74.8 to 77.9 ps at SS on the flow's extraction.)
set gate_crossing_budget_ps    60.0
set gate_crossing_lead_ps      40.0
set gate_crossing_routed_ratio 1.6
set gate_crossing_margin_ps    15.0
set core_skew_limit_ps         80.0
set core_insertion_limit_ps    350.0

# Unescaped pin names, as OpenSTA gives them
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# The register and macro clock pins behind a clock gate, reached through the
# tree's buffers, inverters and gates, as unescaped names
proc gated_clock_pins {gate} {
  set inst [[ord::get_db_block] findInst $gate]
  set nets [list [[$inst findITerm GCLK] getNet]]
  set pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set sink [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|ICG)} [[$sink getMaster] getName]]} {
        foreach output [$sink getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins [plain_name "[$sink getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc gate_crossings {} {
  set found {}
  foreach gate [get_cells * -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    if {"clk_core" ni [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]} continue
    set sources {}
    foreach clock {clk_div2 clk_div4} {
      set sources [concat $sources [clock_pins_on [get_fanin -to [get_pins $name/ENA] -startpoints_only -flat] $clock]]
    }
    if {[llength $sources] == 0} continue
    set latest [tcl::mathfunc::max {*}[lmap pin $sources {expr {[get_property $pin arrival_max_rise]}}]]
    lappend found [list $name $latest]
  }
  return $found
}

proc repair_gate_crossing {} {
  set gates [gate_crossings]
  puts [format "Gate crossing: %d clk_core gates with divided-clock enables" [llength $gates]]

  # clk_core's register clock pins, and those behind each gate. The divider
  # cluster sits at clk_core's root by design and is left out, as the own
  # check clock_skew (scripts/clock_skew.tcl) leaves it out.
  set group [$::block findGroup divider_cluster]
  if {$group eq "NULL"} {
    puts "Error: no divider_cluster group"
    exit 1
  }
  set cluster [dict create]
  foreach inst [$group getInsts] {
    dict set cluster [$inst getName] 1
  }
  set arrivals [dict create]
  foreach pin [clock_pins_on [all_registers -clock_pins] clk_core] {
    if {[dict exists $cluster [get_full_name [$pin instance]]]} continue
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && abs($value) < 1e6} {
      dict set arrivals [plain_name [get_full_name $pin]] $value
    }
  }
  set behind [dict create]
  foreach entry $gates {
    set name [lindex $entry 0]
    set gated {}
    foreach pin [gated_clock_pins $name] {
      if {[dict exists $arrivals $pin]} {
        lappend gated $pin
      }
    }
    if {[llength $gated] == 0} {
      puts "Error: no clk_core register clock pin found behind the gate $name"
      exit 1
    }
    dict set behind $name $gated
  }
  set core_earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set bound [expr {min($core_earliest + $::core_skew_limit_ps, $::core_insertion_limit_ps) - $::gate_crossing_margin_ps}]
  puts [format "Gate crossing: clk_core's earliest register %.1f ps, bound on the gated registers %.1f ps (%d pins)" \
    $core_earliest $bound [dict size $arrivals]]

  foreach entry $gates {
    lassign $entry name latest
    set clock_pin "$name/CLK"
    set before [get_property [get_pins $clock_pin] arrival_max_rise]
    if {$latest - $before <= $::gate_crossing_budget_ps} continue
    set gated_latest [tcl::mathfunc::max {*}[lmap pin [dict get $behind $name] {dict get $arrivals $pin}]]
    set room [expr {$bound - $gated_latest}]
    puts [format "Gate crossing: %s, %d registers behind it, latest %.1f ps, room %.1f ps" \
      $name [llength [dict get $behind $name]] $gated_latest $room]
    set target [expr {min($latest - $::gate_crossing_lead_ps, $before + $room / $::gate_crossing_routed_ratio)}]
    if {$target <= $before} continue
    lassign [delay_clock [get_pins $clock_pin] [get_cells $name] $clock_pin $before $target patch_gate_crossing] \
      arrival added
    puts [format "Gate crossing: %s source %.1f ps, CLK %.1f -> %.1f ps, %d buffers" $name $latest $before $arrival $added]
    puts $::report [format "gate_crossing %s %.1f %.1f %.1f %d" $name $latest $before $arrival $added]
  }
}

if {$step ni {route_first route}} {
  set ::clock_tree_built 1
  set ::env(SDC_FILE) [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
  read_constraints
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
  read_spef $build_dir/$::env(PATCH_SPEF)

  # Every cell that stands keeps its place and master: each is locked
  # while the new buffers are legalized, and a cell whose master the repair
  # changed stops the step, since its neighbours could not make room.
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set before_figures [slack_figures]
  if {$step eq "crossing"} {
    set crossing_before [crossing_figures]
  }

  foreach {layer adjustment} {M2 0.25 M3 0.00 M4 0.00 M5 0.00 M6 0.00 M7 0.00} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  if {$step eq "crossing"} {
    repair_crossing
    repair_gate_crossing
  } elseif {$step eq "slew"} {
    repair_slew
  } elseif {$step eq "clock_slew"} {
    repair_clock_slew
  } else {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }

  set locked {}
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $inst
      continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      puts "Error: the repair changed the master of $name ([dict get $masters $name] to [[$inst getMaster] getName])"
      exit 1
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The nets on the new buffers lose any wire, so that the router takes
  # them from their incremental guides.
  set nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set after_figures [slack_figures]

  puts $report [format "%-28s %12s %12s" figure before after]
  foreach name {wns_setup_ps tns_setup_ps worst_hold_ps tns_hold_ps slew_violations} value_before $before_figures value_after $after_figures {
    puts $report [format "%-28s %12.1f %12.1f" $name $value_before $value_after]
  }
  if {$step eq "clock_slew"} {
    # The new buffers' nets have no wire here, so their pins read the
    # driver's slew alone; the route_first step routes them and the route
    # step's timing at SS and FF, and sign-off at TT, read them on wires.
    set still [clock_slew_over $clock_slew_limit_ps]
    puts $report [format "%-28s %12d" clock_pins_over_limit [llength $still]]
    foreach entry $still {
      puts $report [format "clock_slew_left %s %.1f" {*}$entry]
    }
  }
  if {$step eq "crossing"} {
    set crossing_after [crossing_figures]
    foreach name {sram_earliest_ps sram_latest_ps driver_earliest_ps driver_mean_ps driver_latest_ps crossing_skew_ps} \
      value_before $crossing_before value_after $crossing_after {
      puts $report [format "%-28s %12.1f %12.1f" $name $value_before $value_after]
    }
  }
  puts $report [format "%-28s %12d" buffers_added [llength $added]]
  puts $report [format "%-28s %12d" nets_to_route [dict size $nets]]
  foreach inst $added {
    puts $report "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  close $report
  write_db $build_dir/$output
  exit 0
}

# ------------------------------------------------------------------------------
# Routing of the patched nets
# ------------------------------------------------------------------------------

# Every net with two pins or more and no wire is routed; the others keep
# theirs. With none, the input is written unchanged.
#
# The router can stop with DRT-1231 (a pin without an access point) on a pin
# of a net that no step touched, whose old wire then blocks the pin's access
# once the new wires stand (R30: u_fft.u_twiddle_w1024.count_q[5]/SE beside
# the slew step's buffers). Such a session exits with code 3, mk/eco.mk takes
# the pin from the log, and the next session (PATCH_UNROUTE_PINS, a file of
# those pins, one a line) takes the wire off each one's net as well, so that
# the router reaches the pin afresh. mk/eco.mk bounds the attempts.
set unroute_pins {}
if {[info exists ::env(PATCH_UNROUTE_PINS)] && [file exists $::env(PATCH_UNROUTE_PINS)]} {
  set handle [open $::env(PATCH_UNROUTE_PINS)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} {
      lappend unroute_pins [string trim $line]
    }
  }
  close $handle
}
foreach pin $unroute_pins {
  set slash [string last / $pin]
  set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    puts "Error: no instance for the pin $pin"
    exit 1
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "Error: no net on the pin $pin"
    exit 1
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Patch route: wire of [$net getName] taken off for the pin $pin (DRT-1231 earlier)"
  puts $report [format "%-28s %s %s" unrouted_for_access $pin [$net getName]]
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set violations 0
if {$unrouted > 0} {
  if {[catch {detailed_route -output_drc $report_dir/6_patch_${step}_drc.rpt -verbose 1} message]} {
    close $report
    if {[string match *DRT-1231* $message]} {
      puts "Patch route: stopped with DRT-1231"
      exit 3
    }
    puts "Error: detailed_route: $message"
    exit 1
  }
  set violations [detailed_route_num_drvs]
}
check_antennas -report_file $report_dir/6_patch_antennas.rpt

puts $report [format "%-28s %12d" nets_routed $unrouted]
puts $report [format "%-28s %12d" drc_violations $violations]
close $report
if {$violations > 0} {
  puts "Warning: $violations routing violations after the patch, see $report_dir/6_patch_${step}_drc.rpt"
}
write_db $build_dir/$output
