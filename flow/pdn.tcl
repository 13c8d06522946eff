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

# pdngen's default cut pitch on V6 and V8 breaks the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The macros' supply stripes run east-west on M4 and every M9 strap crosses
# them, so a via stack from M9 reaches each macro. M8 straps over the macros
# join the M9 straps into a mesh. They stay off the cell rows, where an M8
# strap would leave the rails beneath it no room for a via stack.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M8 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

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
