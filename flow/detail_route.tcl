# ------------------------------------------------------------------------------
# detail_route.tcl   Detailed routing from the global route
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $build_dir/6_1_grt.odb
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock M6-M7

if {![grt::have_routes]} {
  puts "Error: $build_dir/6_1_grt.odb holds no global route"
  exit 1
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The router runs to its own pass limit (64) and stops early once no
# violation is left. DRT_END_ITER, when set, caps the passes for a trial
# run; the sign-off build leaves it unset. Each pass after the third took
# 5 to 9 minutes on this design (R18).
set pass_limit {}
set last_pass "64 (the router's limit)"
if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
  set last_pass $::env(DRT_END_ITER)
  set pass_limit [list -droute_end_iter $last_pass]
}
# The violations are also written every five passes, so that their places
# are known while the router still runs.
detailed_route \
  -output_drc $report_dir/6_route_drc.rpt \
  -drc_report_iter_step 5 \
  {*}$pass_limit \
  -verbose 1

# ------------------------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------------------------

set violations [detailed_route_num_drvs]
check_antennas -report_file $report_dir/6_route_antennas.rpt

set handle [open $report_dir/6_route.rpt w]
puts $handle "# 6_route"
puts $handle ""
puts $handle [format "%-28s %12d" drc_violations $violations]
close $handle

# A routing with violations left is still written, so that finishing and
# sign-off show every remaining fault. Sign-off's routing check lists them.
if {$violations > 0} {
  puts "Warning: $violations routing violations after $last_pass passes, see $report_dir/6_route_drc.rpt"
}
write_db $build_dir/6_route.odb
