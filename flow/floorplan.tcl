# ------------------------------------------------------------------------------
# floorplan.tcl   Die, macro placement, regions and pins
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is fixed at RTL freeze: 52% starting utilization at 1.5:1 gave
# this die, and the core sits one margin inside it on the row and site grid.
set die_width   328.428
set die_height  218.970
set core_margin 2.16

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

puts [format "Cell area         %10.1f um2" $cell_area]
puts [format "Macro area        %10.1f um2 in %d macros" $macro_area [llength $macros]]
puts [format "Core              %10.3f x %.3f um" $core_width $core_height]
puts [format "Die outline       0 0 %.3f %.3f um" $die_width $die_height]
puts [format "Start utilization %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Every macro pin lies on its west edge. Each pair mirrors its left macro (MY)
# so that both pin edges face the shared channel.
set west_band     25.0
set channel_width 18.5
set macro_halo    2.0
set macro_width   16.72
set pair_width    [expr {2*$macro_width + $channel_width}]

proc find_macro {key} {
  foreach inst $::macros {
    if {[regexp "(^|\[./\])u_sram_${key}(\[./\]|$)" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro found for u_sram_$key"
}

# place_macro snaps each macro to the routing tracks, which can lift a macro
# that is flush with the core top out of the core. Such a macro is moved down
# by one M4 track.
proc place_inside {inst x y orientation} {
  set limit [[$::block getCoreArea] yMax]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  if {[[$inst getBBox] yMax] > $limit} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.048}]] -orientation $orientation -allow_overlap
  }
}

proc place_pair {pair left right y} {
  set left_x  [expr {$::core_x0 + $::west_band + $pair * $::pair_width}]
  set right_x [expr {$left_x + $::macro_width + $::channel_width}]
  place_inside [find_macro $left]  $left_x  $y MY
  place_inside [find_macro $right] $right_x $y R0
}

# grid, north row. Each of the four samples of a grid word is read from one
# of two candidate macros, g(k) and g(k+4) (ifft_grid.sv), and synthesis
# builds each bit's multiplexer from gates that take one lane of each
# candidate. The two candidates of a sample therefore face each other across
# one channel, where their multiplexer stands. With G0/G1 to G6/G7 side by
# side, 70% of every grid macro's read-data loads were placed in the
# corridor's north channel and 845 of the router's 1,050 violations after
# pass 5 lay there (R20).
set north_y [expr {$core_y1 - 84.0}]
place_pair 0 g0 g4 $north_y
place_pair 1 g1 g5 $north_y
place_pair 2 g2 g6 $north_y
place_pair 3 g3 g7 $north_y

# output buffer and stages 11 and 12, south row
place_pair 0 o0   o1   $core_y0
place_pair 1 o2   o3   $core_y0
place_pair 2 o4   d11  $core_y0
place_pair 3 d12a d12b $core_y0

# Small delay lines and twiddle RAM stand on the east edge in stage order
# from north to south, pins facing the IFFT logic.
set east_column {d6 d7 d8 d9 d10 tw}
set column_height 0.0
foreach key $east_column {
  set master [[find_macro $key] getMaster]
  set column_height [expr {$column_height + [$master getHeight] / double($dbu)}]
}
set column_gap [expr {($core_height - $column_height) / ([llength $east_column] - 1)}]
set y $core_y1
foreach key $east_column {
  set inst   [find_macro $key]
  set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {$y - $height}]
  place_inside $inst [expr {$core_x1 - $width}] $y R0
  set y [expr {$y - $column_gap}]
}

foreach inst $macros {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------------------
# Rows, keep-outs and taps
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------------------

proc fence {name box insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %-18s %4d cells in %.2f %.2f %.2f %.2f" $name [llength $insts] {*}$box]
}

# Divider cluster at the clock entry. The cluster is clocked at the clk_core
# root, so it sits beside the clk_core pin, ahead of every leaf register.
set clock_entry_y [expr {($core_y0 + $core_y1) / 2.0}]
set cluster_pattern {^(sync_error\$|u_clock_reset\.(div2_q|div4_q|sync_sample|cluster_rst|sync_error|u_sync_error_clear_sync\.|u_div2_mux\.|u_div4_mux\.))}
set cluster {}
foreach inst [$block getInsts] {
  if {[regexp $cluster_pattern [$inst getName]]} {
    lappend cluster $inst
  }
}
fence divider_cluster \
  [list $core_x0 [expr {$clock_entry_y - 4.05}] [expr {$core_x0 + 8.1}] [expr {$clock_entry_y + 4.05}]] \
  $cluster

# Uplink stages A and B in the middle band under pair 2 (G2/G6 over O4/D11).
# Stage B drives the ul_out ports, so synthesis names its flops after them.
set corridor_x0 [expr {$core_x0 + $west_band + 2 * $pair_width}]
set corridor_x1 [expr {$corridor_x0 + $pair_width}]
set band_y0 [expr {$core_y0 + 84.0 + $macro_halo}]
set band_y1 [expr {$north_y - $macro_halo}]
set band_mid [expr {($band_y0 + $band_y1) / 2.0}]
set uplink {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {[regexp {^(u_uplink\.|ul_out_)} [$inst getName]]} {
    lappend uplink $inst
  }
}
fence uplink_stages \
  [list [expr {$corridor_x0 + 1.0}] [expr {$band_mid - 5.4}] [expr {$corridor_x1 - 1.0}] [expr {$band_mid + 5.4}]] \
  $uplink

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer_x M4
set pin_layer_y M5

proc ports_matching {pattern} {
  set names {}
  foreach term [$::block getBTerms] {
    if {[regexp $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return $names
}

proc channel_range {pair} {
  set x0 [expr {$::core_x0 + $::west_band + $pair * $::pair_width + $::macro_width}]
  return [format "%.3f-%.3f" $x0 [expr {$x0 + $::channel_width}]]
}

# Uplink bus straight over pair 2: bit i enters south and leaves north on the
# same M5 track, so the bus takes vertical tracks through the macro rows.
set ul_pitch  0.192
set ul_count  257
set ul_x0 [expr {($corridor_x0 + $corridor_x1 - ($ul_count - 1) * $ul_pitch) / 2.0}]
for {set bit 0} {$bit < $ul_count} {incr bit} {
  set x [expr {$ul_x0 + $bit * $ul_pitch}]
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  if {$bit == 256} {
    set in_name ul_in_valid
    set out_name ul_out_valid
  } else {
    set in_name "ul_in_data\[$bit\]"
    set out_name "ul_out_data\[$bit\]"
  }
  place_pin -pin_name $in_name  -layer $pin_layer_y -location [list $x 0.0]         -pin_size {0.024 0.5} -force_to_die_boundary
  place_pin -pin_name $out_name -layer $pin_layer_y -location [list $x $die_height] -pin_size {0.024 0.5} -force_to_die_boundary
}

# Clock entry at mid-height of the west edge
place_pin -pin_name clk_core -layer $pin_layer_x -location [list 0.0 $clock_entry_y]          -pin_size {0.5 0.024} -force_to_die_boundary
place_pin -pin_name clk_ring -layer $pin_layer_x -location [list 0.0 [expr {$clock_entry_y + 20.0}]] -pin_size {0.5 0.024} -force_to_die_boundary
place_pin -pin_name clk_ul   -layer $pin_layer_x -location [list 0.0 [expr {$clock_entry_y - 20.0}]] -pin_size {0.5 0.024} -force_to_die_boundary

# input stream over the grid channels of pairs 0, 1 and 3
set s_axis_data [lsort -dictionary [ports_matching {^s_axis_tdata}]]
set_io_pin_constraint -region top:[channel_range 0] \
  -pin_names [concat [ports_matching {^s_axis_t(valid|ready|last|user)}] [lrange $s_axis_data 0 39]]
set_io_pin_constraint -region top:[channel_range 1] -pin_names [lrange $s_axis_data 40 83]
set_io_pin_constraint -region top:[channel_range 3] -pin_names [lrange $s_axis_data 84 end]

# output stream under O0 and O1
set m_axis_x0 [expr {$core_x0 + $west_band}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $m_axis_x0 [expr {$m_axis_x0 + $pair_width}]] \
  -pin_names [ports_matching {^m_axis_}]

# clocks, resets, sync and ring on the west edge
set_io_pin_constraint -region left:* \
  -pin_names [ports_matching {^(core_rst_n|ring_rst_n|ul_rst_n|sync_in|ring_)}]

# scan on the east edge
set_io_pin_constraint -region right:* -pin_names [ports_matching {^scan_}]

place_pins -hor_layers $pin_layer_x -ver_layers $pin_layer_y -min_distance 0.096

# ------------------------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "die_outline_um       0 0 %.3f %.3f" $die_width $die_height]
puts $report [format "core_um              %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "cell_area_um2        %.1f" $cell_area]
puts $report [format "macro_area_um2       %.1f" $macro_area]
puts $report [format "start_utilization    %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "channel_um           %.2f" $channel_width]
puts $report [format "divider_cluster      %d" [llength $cluster]]
puts $report [format "uplink_stage_flops   %d" [llength $uplink]]
close $report

write_db $build_dir/2_floorplan.odb
