# ------------------------------------------------------------------------------
# spares.tcl   Spare cell clusters, tied off and fixed
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

# RVT, as most of the netlist. The kit has no MUX2 cell, so AO22 with one of
# the inverters on its select stands in for one.
set spare_kinds {
  inv   INVx2_ASAP7_75t_R     2
  buf   BUFx2_ASAP7_75t_R     2
  nand2 NAND2x1_ASAP7_75t_R   2
  nor2  NOR2x1_ASAP7_75t_R    2
  aoi21 AOI21x1_ASAP7_75t_R   1
  oai21 OAI21x1_ASAP7_75t_R   1
  aoi22 AOI22x1_ASAP7_75t_R   1
  oai22 OAI22x1_ASAP7_75t_R   1
  xor2  XOR2x1_ASAP7_75t_R    1
  xnor2 XNOR2x1_ASAP7_75t_R   1
  ao22  AO22x1_ASAP7_75t_R    1
  dff   DFFHQNx1_ASAP7_75t_R  2
}
set tie_master   TIELOx1_ASAP7_75t_R
set cluster_rows 2
set spare_share  0.01

# Clearances in um
set macro_clearance  5.0
set fence_clearance  2.0
set bus_clearance    2.0
set clock_clearance  10.0
set core_clearance   2.0
set candidate_step   2.0

proc spare_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# Cells of a cluster split over its rows by width, the tie in the middle of
# each row, so that no tie drives more than about 20 inputs.
set row_members [lrepeat $cluster_rows {}]
set row_widths  [lrepeat $cluster_rows 0]
set cells {}
foreach {kind master count} $spare_kinds {
  set master [spare_master $master]
  for {set n 0} {$n < $count} {incr n} {
    lappend cells [list [$master getWidth] ${kind}_$n $master]
  }
}
foreach cell [lsort -integer -decreasing -index 0 $cells] {
  lassign $cell width label master
  set row 0
  for {set r 1} {$r < $cluster_rows} {incr r} {
    if {[lindex $row_widths $r] < [lindex $row_widths $row]} {
      set row $r
    }
  }
  lset row_members $row [concat [lindex $row_members $row] [list [list $label $master]]]
  lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
}
set tie [spare_master $tie_master]
set cluster_width 0
for {set r 0} {$r < $cluster_rows} {incr r} {
  set members [lindex $row_members $r]
  set middle [expr {[llength $members] / 2}]
  lset row_members $r [linsert $members $middle [list tie_$r $tie]]
  set cluster_width [expr {max($cluster_width, [lindex $row_widths $r] + [$tie getWidth])}]
}

# Clusters for about one spare in a hundred logic cells
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr logic_cells
  }
}
set cluster_count [expr {max(1, round($spare_share * $logic_cells / [llength $cells]))}]

# Room for a well tap inside a cluster row
set cluster_span [expr {$cluster_width + round(1.0 * $dbu)}]

# ------------------------------------------------------------------------------
# Rows and fixed cells
# ------------------------------------------------------------------------------

# Row segments by y, and the fixed cells (taps) in them
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$site getWidth]]
  set row_height [$site getHeight]
}
set row_ys [lsort -integer [dict keys $segments]]

set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set keepouts {}
proc keep_out {x0 y0 x1 y1 clearance} {
  set c [expr {round($clearance * $::dbu)}]
  lappend ::keepouts [list [expr {$x0 - $c}] [expr {$y0 - $c}] [expr {$x1 + $c}] [expr {$y1 + $c}]]
}

# macros, their halos and the clock buffers at their pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro_clearance
  }
}

# fences and blockages
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax] $fence_clearance
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0.0
}

# The uplink bus takes the vertical tracks between its first and last pin
# from edge to edge, and the clock trees keep out of it as well.
set bus_xs {}
foreach term [$block getBTerms] {
  if {[string match ul_in_* [$term getName]]} {
    set box [$term getBBox]
    lappend bus_xs [$box xMin] [$box xMax]
  }
}
if {[llength $bus_xs] == 0} {
  error "spares: no ul_in pins found for the uplink corridor"
}
keep_out [tcl::mathfunc::min {*}$bus_xs] [$core yMin] [tcl::mathfunc::max {*}$bus_xs] [$core yMax] $bus_clearance

# Clock entries, where the trunks and the root cluster's buffers start, and
# any clock cell already placed
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![$source is_top_level_port]} continue
    set term [$block findBTerm [get_full_name $source]]
    set box [$term getBBox]
    keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax] $clock_clearance
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax] $clock_clearance
  }
}

proc clear_of_keepouts {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Candidate places
# ------------------------------------------------------------------------------

# The row segment at y that holds x0 to x1, or an empty list
proc segment_at {y x0 x1} {
  if {![dict exists $::segments $y]} {
    return {}
  }
  foreach segment [dict get $::segments $y] {
    if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} {
      return $segment
    }
  }
  return {}
}

# Sites of each member of a cluster whose first row is row_index and which
# starts at x, or an empty list where the rows leave no room
proc cluster_sites {row_index x} {
  set sites {}
  for {set r 0} {$r < $::cluster_rows} {incr r} {
    set y [lindex $::row_ys [expr {$row_index + $r}]]
    if {$y eq "" || $y != [lindex $::row_ys $row_index] + $r * $::row_height} {
      return {}
    }
    set segment [segment_at $y $x [expr {$x + $::cluster_span}]]
    if {![llength $segment]} {
      return {}
    }
    lassign $segment row_x0 row_x1 orient site_width
    set taken [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]
    set cursor $x
    foreach member [lindex $::row_members $r] {
      lassign $member label master
      set width [$master getWidth]
      set cursor [expr {$row_x0 + (($cursor - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach interval $taken {
          lassign $interval t0 t1
          if {$cursor < $t1 && $t0 < $cursor + $width} {
            set cursor [expr {$row_x0 + (($t1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
            set moved 1
          }
        }
      }
      if {$cursor + $width > $x + $::cluster_span || $cursor + $width > $row_x1} {
        return {}
      }
      lappend sites [list $label $master $cursor $y $orient $r]
      set cursor [expr {$cursor + $width}]
    }
  }
  return $sites
}

set step          [expr {round($candidate_step * $dbu)}]
set rows_per_step [expr {max(1, round($candidate_step * $dbu / double($row_height)))}]
set height        [expr {$cluster_rows * $row_height}]
set x_start       [expr {[$core xMin] + round($core_clearance * $dbu)}]
set x_end         [expr {[$core xMax] - round($core_clearance * $dbu) - $cluster_span}]
set y_end         [expr {[$core yMax] - round($core_clearance * $dbu) - $height}]
set candidates {}
for {set index 0} {$index < [llength $row_ys] - $cluster_rows} {incr index $rows_per_step} {
  set y [lindex $row_ys $index]
  if {$y < [$core yMin] + round($core_clearance * $dbu) || $y > $y_end} continue
  for {set x $x_start} {$x <= $x_end} {incr x $step} {
    if {![clear_of_keepouts $x $y [expr {$x + $cluster_span}] [expr {$y + $height}]]} continue
    if {![llength [cluster_sites $index $x]]} continue
    lappend candidates [list $index $x $y]
  }
}
puts "Spare cluster candidates: [llength $candidates]"
if {[llength $candidates] < $cluster_count} {
  error "spares: [llength $candidates] candidate places for $cluster_count clusters"
}

# ------------------------------------------------------------------------------
# Spread
# ------------------------------------------------------------------------------

# Farthest-point choice: the first cluster nearest the middle of the free
# area, then each next one where the free area lies farthest from every
# cluster so far.
set sum_x 0.0
set sum_y 0.0
foreach candidate $candidates {
  set sum_x [expr {$sum_x + [lindex $candidate 1]}]
  set sum_y [expr {$sum_y + [lindex $candidate 2]}]
}
set mean_x [expr {$sum_x / [llength $candidates]}]
set mean_y [expr {$sum_y / [llength $candidates]}]
set pick 0
set best 1e18
set position 0
foreach candidate $candidates {
  set d [expr {hypot([lindex $candidate 1] - $mean_x, [lindex $candidate 2] - $mean_y)}]
  if {$d < $best} {
    set best $d
    set pick $position
  }
  incr position
}
set chosen {}
set nearest [lrepeat [llength $candidates] 1e18]
while {[llength $chosen] < $cluster_count} {
  lassign [lindex $candidates $pick] index x y
  lappend chosen [lindex $candidates $pick]
  set farthest -1.0
  set next 0
  set position 0
  foreach candidate $candidates distance $nearest {
    set d [expr {hypot([lindex $candidate 1] - $x, [lindex $candidate 2] - $y)}]
    if {$d < $distance} {
      lset nearest $position $d
      set distance $d
    }
    if {$distance > $farthest} {
      set farthest $distance
      set next $position
    }
    incr position
  }
  set pick $next
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set cluster 0
# Spare flip-flops take clk_core until the clock tree stage, which joins
# each to a nearby leaf net or ties its clock pin (flow/cts.tcl). They stay
# out of dont_touch, since the tree moves their clock pins.
set spare_clock [[$block findBTerm clk_core] getNet]

set spare_cells {}
set cluster_places {}
foreach place [lsort -integer -index 2 [lsort -integer -index 1 $chosen]] {
  lassign $place index x y
  set sites [cluster_sites $index $x]
  if {![llength $sites]} {
    error "spares: cluster at [microns $x] [microns $y] um no longer fits"
  }
  set prefix [format "spare_%02d" $cluster]

  set tie_nets [dict create]
  for {set r 0} {$r < $cluster_rows} {incr r} {
    dict set tie_nets $r [odb::dbNet_create $block ${prefix}_low_$r]
  }

  foreach site $sites {
    lassign $site label master site_x site_y orient r
    set inst [odb::dbInst_create $block $master ${prefix}_$label]
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    set net [dict get $tie_nets $r]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $spare_clock
      } elseif {[string match tie* $label] || [$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
    dict lappend occupied $site_y [list $site_x [expr {$site_x + [$master getWidth]}]]
    lappend spare_cells $inst
  }
  lappend cluster_places [list $prefix $x $y]
  incr cluster
}

# Supply pins first: a dont_touch cell takes no new connection, and repair,
# tie fanout repair and resizing leave dont_touch cells and nets alone.
global_connect
foreach inst $spare_cells {
  if {[$inst findITerm CLK] ne "NULL"} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set counts [dict create]
foreach inst $spare_cells {
  dict incr counts [[$inst getMaster] getName]
}
set max_fanout 0
foreach inst $spare_cells {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  set max_fanout [expr {max($max_fanout, [llength [$net getITerms]] - 1)}]
}

set handle [open $report_dir/spares.rpt w]
puts $handle "# Spare cells, placed before global placement, FIRM and dont_touch"
puts $handle ""
puts $handle [format "%-8s %-24s %8s %10s" kind master cells area_um2]
set total_cells 0
set total_area 0.0
foreach {kind master count} [concat $spare_kinds [list tie $tie_master 1]] {
  set placed [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  set master_db [spare_master $master]
  set area [expr {$placed * [microns [$master_db getWidth]] * [microns [$master_db getHeight]]}]
  puts $handle [format "%-8s %-24s %8d %10.2f" $kind $master $placed $area]
  incr total_cells $placed
  set total_area [expr {$total_area + $area}]
}
puts $handle [format "%-8s %-24s %8d %10.2f" total "" $total_cells $total_area]
puts $handle ""
set ties [dict get $counts $tie_master]
puts $handle [format "%-24s %10d" clusters $cluster]
puts $handle [format "%-24s %10d" logic_cells_before $logic_cells]
puts $handle [format "%-24s %10.2f %%" spare_share [expr {100.0 * ($total_cells - $ties) / $logic_cells}]]
puts $handle [format "%-24s %10.2f um" cluster_width [microns $cluster_width]]
puts $handle [format "%-24s %10.2f um" cluster_height [microns $height]]
puts $handle [format "%-24s %10d" tie_fanout_max $max_fanout]
puts $handle [format "%-24s %10d" candidate_places [llength $candidates]]
puts $handle [format "%-24s %10.1f um" farthest_free_place [microns $farthest]]
foreach name {macro fence bus clock core} {
  puts $handle [format "%-24s %10.1f um" ${name}_clearance [set ${name}_clearance]]
}
puts $handle ""
puts $handle "# Clusters, lower left of the first row"
puts $handle ""
puts $handle [format "%-10s %10s %10s" cluster x_um y_um]
foreach entry $cluster_places {
  lassign $entry prefix x y
  puts $handle [format "%-10s %10.3f %10.3f" $prefix [microns $x] [microns $y]]
}
close $handle

puts [format "Spare cells: %d in %d clusters, %.1f um2, no free place farther than %.1f um from a cluster" \
  $total_cells $cluster $total_area [microns $farthest]]
