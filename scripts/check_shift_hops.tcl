# ------------------------------------------------------------------------------
# check_shift_hops.tcl   Clocked registers and timed scan hops in shift
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "FAIL  shift_hops  $message"
  exit 1
}

set hops_odb    [setting HOPS_ODB $build_dir/6_final.odb]
set corner      [setting HOPS_CORNER fast]
set spef        [setting HOPS_SPEF ""]
set sdc         [setting HOPS_SDC constraints/shift.sdc]
set chain_file  [setting HOPS_CHAINS $build_dir/scan_chains.txt]
set leave_free  [setting HOPS_SCAN_EN_FREE 0]

foreach file [list $hops_odb $spef $sdc $chain_file] {
  if {![file readable $file]} {
    stop "cannot read '$file'"
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# One line a flop: chain index, position from 1, instance name
set chains [dict create]
set handle [open $chain_file]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> index position name]} {
    stop "$chain_file:$line_number cannot be read: $line"
  }
  dict lappend chains $index [list $position $name]
}
close $handle
if {[dict size $chains] == 0} {
  stop "$chain_file holds no chain"
}

set hops {}
set chain_ends {}
dict for {index flops} $chains {
  set flops [lsort -integer -index 0 $flops]
  set expected 1
  foreach flop $flops {
    if {[lindex $flop 0] != $expected} {
      stop "chain $index has position [lindex $flop 0] where $expected was expected"
    }
    incr expected
  }
  set names [lmap flop $flops {lindex $flop 1}]
  foreach previous [lrange $names 0 end-1] next [lrange $names 1 end] {
    lappend hops [list $previous $next]
  }
  lappend chain_ends [list $index [lindex $names 0] [lindex $names end]]
}

# ------------------------------------------------------------------------------
# One corner, shift mode
# ------------------------------------------------------------------------------

switch -- $corner {
  slow    { set cell_libs $slow_libs }
  typical { set cell_libs $typical_libs }
  fast    { set cell_libs $fast_libs }
  default { stop "HOPS_CORNER is slow, typical or fast, not $corner" }
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_db $hops_odb
read_spef $spef

# The input budgets count from clock arrivals, so the SDC is read after the
# parasitics.
set ::clock_tree_built 1
set ::flow_leaves_scan_en_free $leave_free
if {[catch {source $sdc} message]} {
  stop "$sdc: $message"
}

foreach hop $hops {
  foreach name $hop {
    if {[get_cells -quiet $name] eq ""} {
      stop "chain flop $name is not in $hops_odb"
    }
  }
}

# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------

# A spare flip-flop with no leaf net near it has its clock pin on the tie-low
# net of its cluster (flow/cts.tcl), and is on no chain.
proc tied_spare {pin} {
  set name [get_full_name [$pin instance]]
  if {![regexp {^spare_[0-9]+_dff_[0-9]+$} $name]} {
    return 0
  }
  set net [[[ord::get_db_block] findInst $name] findITerm CLK]
  set driver [[$net getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

set clocked [dict create]
set unclocked {}
set tied 0
set register_pins [all_registers -clock_pins]
foreach pin $register_pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set arrival [get_property $pin arrival_max_rise]
  if {![llength $clocks] || $arrival eq "" || abs($arrival) > 1e6} {
    if {[tied_spare $pin]} {
      incr tied
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  foreach clock $clocks {
    dict incr clocked $clock
  }
}

# ------------------------------------------------------------------------------
# Hold checks on the chains
# ------------------------------------------------------------------------------

# Worst min path into each pin: {slack startpoint}, startpoint as an instance
# or a port name
proc worst_hold {pins} {
  set found [dict create]
  set ends [find_timing_paths -path_delay min -to $pins -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} {
      set origin [get_full_name $start]
    } else {
      set origin [get_full_name [$start instance]]
    }
    dict set found [get_full_name [get_property $end endpoint]] [list [get_property $end slack] $origin]
  }
  return $found
}

proc finite {slack} {
  return [expr {$slack ne "" && abs($slack) < 1e6}]
}

set scan_pins [lmap hop $hops {get_pins [lindex $hop 1]/SI}]
set hop_slacks [worst_hold $scan_pins]

set hop_timed 0
set hop_untimed {}
set hop_worst ""
foreach hop $hops {
  lassign $hop previous next
  set key $next/SI
  if {![dict exists $hop_slacks $key]} {
    lappend hop_untimed "$previous -> $key: no hold check"
    continue
  }
  lassign [dict get $hop_slacks $key] slack origin
  if {![finite $slack]} {
    lappend hop_untimed "$previous -> $key: no finite slack"
  } elseif {$origin ne $previous} {
    lappend hop_untimed "$previous -> $key: worst path starts at $origin"
  } else {
    incr hop_timed
    if {$hop_worst eq "" || $slack < $hop_worst} {
      set hop_worst $slack
    }
  }
}

# Chain ends: scan_in port to the first flop, last flop to the scan_out port
set first_pins {}
set out_ports {}
foreach end $chain_ends {
  lassign $end index first last
  lappend first_pins [get_pins $first/SI]
  set port [get_ports -quiet scan_out\[$index\]]
  if {$port eq ""} {
    stop "no port scan_out\[$index\] for chain $index"
  }
  lappend out_ports $port
}
set end_slacks [dict merge [worst_hold $first_pins] [worst_hold $out_ports]]

set end_timed 0
set end_untimed {}
set end_worst ""
foreach end $chain_ends {
  lassign $end index first last
  foreach {key origin_expected} [list $first/SI scan_in\[$index\] scan_out\[$index\] $last] {
    if {![dict exists $end_slacks $key]} {
      lappend end_untimed "chain $index, $key: no hold check"
      continue
    }
    lassign [dict get $end_slacks $key] slack origin
    if {![finite $slack]} {
      lappend end_untimed "chain $index, $key: no finite slack"
    } elseif {$origin ne $origin_expected} {
      lappend end_untimed "chain $index, $key: worst path starts at $origin"
    } else {
      incr end_timed
      if {$end_worst eq "" || $slack < $end_worst} {
        set end_worst $slack
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc show_ps {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

set scan_en_text [expr {$leave_free ? "scan_en free" : "scan_en as the SDC sets it"}]
puts ""
puts "Shift mode, $corner corner, $sdc, $scan_en_text"
puts "Layout $hops_odb, parasitics $spef, chains $chain_file"
puts ""
puts [format "%-26s %8s" "register clock pins" count]
foreach clock [lsort [dict keys $clocked]] {
  puts [format "%-26s %8d" "  clocked by $clock" [dict get $clocked $clock]]
}
puts [format "%-26s %8d" "  spare, clock tied low" $tied]
puts [format "%-26s %8d" "  without a clock" [llength $unclocked]]
puts [format "%-26s %8d" "  all" [llength $register_pins]]
puts ""
puts [format "%-26s %8s %8s %10s" "hold checks" timed untimed worst_ps]
puts [format "%-26s %8d %8d %10s" "  flop to flop" $hop_timed [llength $hop_untimed] [show_ps $hop_worst]]
puts [format "%-26s %8d %8d %10s" "  chain ends at ports" $end_timed [llength $end_untimed] [show_ps $end_worst]]
puts ""

set shown 10
foreach name [lrange $unclocked 0 [expr {$shown - 1}]] {
  puts "no clock: $name"
}
foreach text [lrange [concat $hop_untimed $end_untimed] 0 [expr {$shown - 1}]] {
  puts "untimed: $text"
}

set misses [expr {[llength $unclocked] + [llength $hop_untimed] + [llength $end_untimed]}]
if {[llength $register_pins] == 0 || $hop_timed == 0} {
  stop "nothing was counted"
}
if {$misses} {
  puts "FAIL  shift_hops  $corner  [llength $unclocked] register clock pins without a clock, [llength $hop_untimed] of [llength $hops] hops and [llength $end_untimed] chain ends untimed"
  exit 1
}
puts "PASS  shift_hops  $corner  [expr {[llength $register_pins] - $tied}] register clock pins clocked, $tied spare flip-flops tied, $hop_timed hops and $end_timed chain ends timed for hold"
