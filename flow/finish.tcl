# ------------------------------------------------------------------------------
# finish.tcl   Fill cells and the final database
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/6_patch.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The filler placer matches each gap to the threshold implant of the cells
# beside it, so every flavour in the netlist needs its own fill. Decap cells
# draw M1 inside their outline and would arrive after detailed routing,
# where they can break spacing to the signal wires, so they are left out
# unless FILL_DECAP=1. Plain fillers close the gaps down to one site.
set fill_masters {}
foreach flavour {L R SL} {
  if {$::env(FILL_DECAP)} {
    foreach size {10 6 4 2 1} {
      lappend fill_masters DECAPx${size}_ASAP7_75t_$flavour
    }
  }
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Only empty sites are filled, so a database that already holds fill
# comes through unchanged.
proc is_fill {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc fill_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill [$inst getMaster]]} {
      incr count
    }
  }
  return $count
}

set fill_before [fill_count]
filler_placement -prefix FILLER_ $fill_masters
set fill_added [expr {[fill_count] - $fill_before}]

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Placement check
# ------------------------------------------------------------------------------

set placement_failed [catch {
  check_placement -verbose -report_file_name $report_dir/6_final_placement.rpt
} placement_message]

# ------------------------------------------------------------------------------
# Cell and area figures
# ------------------------------------------------------------------------------

set dbu [$block getDefUnits]
set um2 [expr {double($dbu) * $dbu}]

# Areas stay in integer database units so that the row check is exact.
set counts [dict create logic 0 tap 0 decap 0 filler 0 macro 0]
set areas  [dict create logic 0 tap 0 decap 0 filler 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[is_fill $master] && [string match DECAP* $name]} {
    set kind decap
  } elseif {[is_fill $master]} {
    set kind filler
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict incr areas $kind [expr {[$master getWidth] * [$master getHeight]}]
}

set row_area 0
foreach row [$block getRows] {
  set site [$row getSite]
  incr row_area [expr {[$row getSiteCount] * [$site getWidth] * [$site getHeight]}]
}
set row_cells 0
foreach kind {logic tap decap filler} {
  incr row_cells [dict get $areas $kind]
}
set empty_area [expr {$row_area - $row_cells}]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy]}]
set utilization [expr {100.0 * ([dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]) / $core_area}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set handle [open $report_dir/6_final.rpt w]
puts $handle "# 6_final, fill and supply connections on the routed database"
puts $handle ""
puts $handle [format "%-24s %10s %14s" kind cells area_um2]
foreach kind {logic tap decap filler macro} {
  puts $handle [format "%-24s %10d %14.1f" $kind [dict get $counts $kind] [expr {[dict get $areas $kind] / $um2}]]
}
puts $handle ""
puts $handle [format "%-24s %10d" fill_added $fill_added]
puts $handle [format "%-24s %10d" fill_before $fill_before]
puts $handle [format "%-24s %10.1f um2" core_area [expr {$core_area / $um2}]]
puts $handle [format "%-24s %10.1f um2" row_area [expr {$row_area / $um2}]]
puts $handle [format "%-24s %10.3f um2" empty_row_area [expr {$empty_area / $um2}]]
puts $handle [format "%-24s %10.1f %%" utilization $utilization]
puts $handle [format "%-24s %10d" unconnected_supply [llength $unconnected]]
puts $handle [format "%-24s %10s" check_placement [expr {$placement_failed ? "failed" : "clean"}]]
puts $handle ""
puts $handle "Utilization counts logic, taps and macros over the core, without fill."
close $handle

puts [format "Fill: %d cells added, %d in all, %.1f%% utilization" \
  $fill_added [expr {[dict get $counts decap] + [dict get $counts filler]}] $utilization]

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# The stream reads the very LEF files that the database was built from.
set handle [open $build_dir/6_final.lefs w]
puts $handle [join [concat [list $tech_lef] $cell_lefs $macro_lefs] \n]
close $handle

set failed 0
if {$placement_failed} {
  puts "Error: check_placement: $placement_message"
  set failed 1
}
if {$empty_area != 0} {
  puts [format "Error: %.3f um2 of the rows hold no cell after fill" [expr {$empty_area / $um2}]]
  set failed 1
}
if {[llength $unconnected]} {
  puts "Error: [llength $unconnected] supply pins on no net, first [lindex $unconnected 0]"
  set failed 1
}
if {$failed} {
  exit 1
}
