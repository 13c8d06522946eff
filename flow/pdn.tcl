# ------------------------------------------------------------------------------
# pdn.tcl   Rails, M8/M9 mesh and macro via stacks
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $build_dir/2_floorplan.odb
set_parasitics

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# No strap lies on M3 to M7. Those layers keep their tracks for signals and
# the uplink corridor, and only via stacks cross them.
set strap_width 1.2
set strap_pitch 5.4

# M9 straps are aligned from the east core edge, so the narrow register files
# in the east column are crossed by both nets.
set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDefUnits]
set core_width  [expr {[$core dx] / double($dbu)}]
set strap_offset [expr {fmod($core_width - 2.67, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset

# Every via stack from a rail or a macro pin up to M9 leaves a pad on M3 to
# M8 that is as wide as the cut array. The deck limits pads to 480 nm on M5
# and 640 nm on M7 (M5.W.2, M7.W.2), and bars M5 and M7 pads whose width is
# an even multiple of the layer's minimum width (M5.W.3, M7.W.3). The arrays
# are therefore held to four cuts at a pitch of 114 nm, so the widest pads are
# 388 nm on M5 (366 nm where V5 has one cut) and 374 nm on M7, and no array
# of one to four cuts lands on a barred width. The pitch stays at 114 nm
# because pdngen's default pitch on V6 and V8 breaks the kit's spacing rules.
set stack_cut_pitch {0.114 0.114}
set stack_columns   4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

set sram_masters    [lsearch -all -inline -not -glob $macro_masters fakeregfile*]
set regfile_masters [lsearch -all -inline -glob $macro_masters fakeregfile*]

# The SRAMs' supply stripes run east-west on M4 and every M9 strap crosses
# them, so a via stack from M9 reaches each SRAM. M8 straps over the SRAMs
# join the M9 straps into a mesh. They stay off the cell rows, where an M8
# strap would leave the rails beneath it no room for a via stack.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M8 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

# The register files are 6 to 8 um wide and are crossed by M9 straps of
# both nets. The SRAMs' M8 straps would block half of their stacks, so they
# get a grid of their own with a stack from each M4 stripe straight to M9
# wherever a strap crosses it, and no M8 strap. Their stripes lie 0.768 um
# apart, so M8 straps over them break the deck's M8.S.8 (1 um beside M8
# edges of 1 um or longer) unless only every third stripe gets one, and that
# leaves too few stacks.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $regfile_masters \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}

# The kit's generate rule for V5 makes a single cut (11.8 ohm, half of a
# stack). It is barred here, so that pdngen arrays the plain VIA56 like the
# other levels.
add_pdn_connect -grid regfiles -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns \
  -dont_use_vias M6_M5

pdngen

# ------------------------------------------------------------------------------
# Stacks on macro pin tips
# ------------------------------------------------------------------------------

# Where an M9 strap ends over the tip of a macro pin, pdngen draws the M4 pad
# as tall as the pin (96 nm) and only as wide as the overlap. The macros are
# black boxes in the GDS, so nothing covers that pad, and the deck bars its
# height (M4.W.3). Those stacks are removed with their fill, and each pin keeps
# the stacks of the straps that cross it fully.
set block         [ord::get_db_block]
set m4_width_step [expr {round(0.048 * $dbu)}]
set m4_max_width  [expr {round(0.480 * $dbu)}]

foreach net {VDD VSS} {
  set swires [[$block findNet $net] getSWires]

  # barred M4 pads
  set tips [dict create]
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] == "NULL" || [[$via getBottomLayer] getName] != "M4"} {
        continue
      }
      foreach pad [$via getBoxes] {
        if {[[$pad getTechLayer] getName] != "M4"} {
          continue
        }
        set width  [expr {[$pad xMax] - [$pad xMin]}]
        set height [expr {[$pad yMax] - [$pad yMin]}]
        if {$width <= $m4_max_width && $height % $m4_width_step == 0} {
          dict set tips [$box getViaXY] 1
        }
      }
    }
  }

  # vias and fill of those stacks
  set removed 0
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set center [$box getViaXY]
      } elseif {[$box getWireShapeType] == "DRCFILL"} {
        set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        continue
      }
      if {[dict exists $tips $center]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "$net: [dict size $tips] stacks on macro pin tips removed ($removed shapes)"
}

# ------------------------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------------------------

set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/3_pdn_$net.rpt} message]} {
    puts "Error: $net grid check: $message"
    set failed 1
  }
}

write_db $build_dir/3_pdn.odb
if {$failed} {
  exit 1
}
