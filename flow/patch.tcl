# ------------------------------------------------------------------------------
# patch.tcl   Hold patch on the routed database after the swaps, one step a session
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# After the threshold-voltage swaps (flow/eco_vt.tcl) hold at FF is repaired
# once more, in func and in shift, and only the nets that the repair touches
# are routed again; every other wire stays. On R27 one grid write path
# (u_grid.sram_wdata_q[32] to u_grid.u_sram_g1 wd_in[32]) read -1.5 ps at FF
# in func after the swaps, whose cells were already of the slowest flavour,
# so no swap could slow it.
#
# Steps (PATCH_STEP): hold_func and hold_shift, each on the SPEF that
# flow/eco.tcl's extract step wrote of its input (PATCH_SPEF), then route.
# Extraction and timing of the result are flow/eco.tcl's extract and time
# steps (mk/eco.mk).
set step $::env(PATCH_STEP)
set steps {
  hold_func  {6_vt.odb                 6_6_patch_hold_func.odb  func}
  hold_shift {6_6_patch_hold_func.odb  6_7_patch_hold_shift.odb shift}
  route      {6_7_patch_hold_shift.odb 6_patch.odb              func}
}
if {![dict exists $steps $step]} {
  puts "Error: PATCH_STEP '$step' is none of [dict keys $steps]"
  exit 1
}
lassign [dict get $steps $step] input output mode

# The margin at FF. Only the touched nets get new wires, so the other
# paths keep their slack; the first ECO, which routes every net again,
# needs 15 ps (flow/eco.tcl).
set hold_margin 5.0

if {$step eq "route"} {
  read_libraries
} else {
  read_fast_libraries
}
read_db $build_dir/$input
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock M6-M7

set block [ord::get_db_block]
if {![grt::have_routes]} {
  puts "Error: $input holds no global route guides"
  exit 1
}

set report [open $report_dir/6_patch_$step.rpt w]
puts $report "# 6_patch $step, $mode mode, [expr {$step eq "route" ? "routing" : "FF, extracted parasitics"}]"
puts $report ""

# ------------------------------------------------------------------------------
# Hold steps
# ------------------------------------------------------------------------------

proc slack_figures {} {
  return [list \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}

if {$step ne "route"} {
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

  foreach {layer adjustment} {M2 0.25 M3 0.00 M4 0.00 M5 0.00 M6 0.00 M7 0.00} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -verbose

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
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
  foreach name {wns_setup_ps tns_setup_ps worst_hold_ps tns_hold_ps} value_before $before_figures value_after $after_figures {
    puts $report [format "%-28s %12.1f %12.1f" $name $value_before $value_after]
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
  detailed_route -output_drc $report_dir/6_patch_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
}
check_antennas -report_file $report_dir/6_patch_antennas.rpt

puts $report [format "%-28s %12d" nets_routed $unrouted]
puts $report [format "%-28s %12d" drc_violations $violations]
close $report
if {$violations > 0} {
  puts "Warning: $violations routing violations after the patch, see $report_dir/6_patch_drc.rpt"
}
write_db $build_dir/$output
