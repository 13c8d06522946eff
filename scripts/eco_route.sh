#!/bin/sh
# ------------------------------------------------------------------------------
# eco_route.sh   The ECO's routing step
# ------------------------------------------------------------------------------
# Usage: eco_route.sh BUILD_DIR LOG_DIR OPENROAD_COMMAND...
# Routes every net of 6_4_eco_setup.odb again from the guides in the
# database and writes 6_eco.odb (see flow/eco.tcl). The log is kept as
# LOG_DIR/6_eco.log.
set -u
build=$1
logs=$2
shift 2
if ECO_STEP=route "$@" flow/eco.tcl > "$logs/6_eco.log" 2>&1; then
  echo "eco        routed"
  exit 0
fi
echo "eco        routing stopped, see $logs/6_eco.log"
tail -5 "$logs/6_eco.log"
exit 1
