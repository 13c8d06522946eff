# ------------------------------------------------------------------------------
# report.tcl   Timing, area and cell reports for a stage
# ------------------------------------------------------------------------------

proc std_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    lappend cells $inst
  }
  return $cells
}

proc report_stage {stage} {
  set file $::report_dir/$stage.rpt
  set clocks {clk_core clk_div2 clk_div4 clk_ring clk_ul}

  # ----------------------------------------------------------------------------
  # Summary
  # ----------------------------------------------------------------------------

  set cells [std_cells]
  set slvt 0
  set flops 0
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[[$inst getMaster] isSequential]} {
      incr flops
    }
  }
  set count [llength $cells]

  set handle [open $file w]
  puts $handle "# $stage, slow corner (SS, 0.63 V, 100 C), ideal clocks, flow constraints"
  puts $handle ""
  puts $handle [format "%-24s %10d" std_cells $count]
  puts $handle [format "%-24s %10d" sequential_cells $flops]
  puts $handle [format "%-24s %10.1f %%" slvt_share [expr {100.0 * $slvt / max($count, 1)}]]
  puts $handle [format "%-24s %10.1f ps" wns [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $handle [format "%-24s %10.1f ps" tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $handle [format "%-24s %10.1f ps" worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]]

  # worst slack per capturing clock
  puts $handle ""
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    dict set worst $name [expr {[$path_end slack] * 1e12}]
  }
  foreach name [lsort [dict keys $worst]] {
    puts $handle [format "wns_%-20s %10.1f ps" $name [dict get $worst $name]]
  }
  close $handle

  # ----------------------------------------------------------------------------
  # Worst paths with their logic depth
  # ----------------------------------------------------------------------------

  set handle [open $file a]
  puts $handle ""
  puts $handle [format "%-9s %-6s %-10s %-60s %s" slack_ps depth clock startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    # The path runs from the clock port through the launching clock pin. The
    # startpoint is that clock pin's register, or the data input port.
    set pins [lreverse [[$path_end path] pins]]
    set start 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
      set name [get_full_name [lindex $pins $index]]
      if {[regexp {/(CLK|clk|rclk|wclk)$} $name] || ([lindex $pins $index] eq [lindex $pins 0] && $name ni {clk_core clk_ring clk_ul})} {
        set start $index
      }
    }
    set pins [lrange $pins $start end]
    set depth 0
    set previous ""
    foreach pin $pins {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne $previous && $inst ne [sta::top_instance]} {
        incr depth
        set previous $inst
      }
    }
    set clock [$path_end target_clk]
    puts $handle [format "%-9.1f %-6d %-10s %-60s %s" \
      [expr {[$path_end slack] * 1e12}] [expr {max($depth - 2, 0)}] \
      [expr {$clock eq "NULL" ? "-" : [get_name $clock]}] \
      [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
  }
  close $handle

  tee -file $file -append {report_design_area}
  tee -file $file -append {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}}
  tee -file $file -append {report_checks -path_delay min -group_path_count 1}
}
