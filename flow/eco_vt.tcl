# ------------------------------------------------------------------------------
# eco_vt.tcl   Threshold-voltage swaps on the routed ECO database
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# The routing of every net again moves each path's slack, and on R24 it left
# setup at SS 12.9 ps short and hold at FF 4.2 ps short. A cell of another
# threshold voltage has the same outline and pins in the kit, so a swap keeps
# every wire: hold paths at FF get regular (R) cells, the slowest, and setup
# paths at SS super-low (SL) ones, the fastest, with no placement or routing change. Hold buffers and
# registers keep their cells, and a step never undoes a swap of the other
# kind. VT_STEP is hold_func, hold_shift or setup.
set step   $::env(VT_STEP)
set input  $::env(VT_INPUT)
set output $::env(VT_OUTPUT)
set swaps  $report_dir/6_vt_swaps.txt

set kinds {
  hold_func  {fast func  min R}
  hold_shift {fast shift min R}
  setup      {slow func  max SL}
}
lassign [dict get $kinds $step] corner mode delay target

if {$corner eq "fast"} {
  read_fast_libraries
} else {
  read_libraries
}
read_db $build_dir/$input
set ::clock_tree_built 1
set ::env(SDC_FILE) [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
read_constraints
read_spef $build_dir/6_eco.spef

set block [ord::get_db_block]
set db    [ord::get_db]

# Cells that a step of the other kind swapped stay as they are
set held [dict create]
if {[file exists $swaps]} {
  set handle [open $swaps]
  while {[gets $handle line] >= 0} {
    lassign $line name from to swap_step
    if {($swap_step eq "setup") != ($step eq "setup")} {
      dict set held $name 1
    }
  }
  close $handle
}

proc figure {delay} {
  return [expr {[sta::worst_slack_cmd $delay] * 1e12}]
}

# The cells between the launching register and the endpoint
proc path_cells {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start -1
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {![$pin is_top_level_port] && [regexp {/(CLK|clk)$} [get_full_name $pin]]} {
      set start $index
    }
  }
  set cells {}
  foreach pin [lrange $pins [expr {$start + 1}] end-1] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

# The same cell at the target threshold voltage, or "" where there is none
# or where it would not keep the outline
proc target_master {inst target} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem flavour] || $flavour eq $target} {
    return ""
  }
  set other [$::db findMaster $stem$target]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

set margin_ps 2.0
set before [figure $delay]
set handle [open $swaps a]
set count 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $margin_ps]
  if {[llength $ends] == 0} break
  set swapped 0
  foreach path_end $ends {
    foreach name [path_cells $path_end] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $held $name] || [string match hold* $name]
          || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
      set other [target_master $inst $target]
      if {$other eq ""} continue
      puts $handle [list $name [[$inst getMaster] getName] [$other getName] $step]
      $inst swapMaster $other
      incr swapped
    }
  }
  puts [format "Pass %d: %d endpoints under %.1f ps, %d cells swapped to %s, worst %.1f ps" \
    $pass [llength $ends] $margin_ps $swapped $target [figure $delay]]
  incr count $swapped
  if {$swapped == 0} break
}
close $handle

set after [figure $delay]
set report [open $report_dir/6_vt_$step.rpt w]
puts $report "# 6_vt $step, $mode mode, [dict get {fast FF slow SS} $corner], extracted parasitics"
puts $report ""
puts $report [format "%-28s %12s %12s" figure before after]
puts $report [format "%-28s %12.1f %12.1f" worst_[dict get {min hold max setup} $delay]_ps $before $after]
puts $report [format "%-28s %12d" cells_swapped_to_$target $count]
close $report

write_db $build_dir/$output
