#!/bin/sh
# ------------------------------------------------------------------------------
# eco_route.sh   The ECO's routing step, with up to two retries
# ------------------------------------------------------------------------------
# Usage: eco_route.sh BUILD_DIR LOG_DIR OPENROAD_COMMAND...
# Routes the nets that the repair steps released (6_4_eco_setup.odb to
# 6_eco.odb). When a pass stops on nets that the router names (broken
# connections, pins without access), those nets lose their wires as well and
# the routing runs again, at most three passes in all.
set -u
build=$1
logs=$2
shift 2
nets=$build/6_eco_nets.txt
input=6_4_eco_setup.odb
rm -f "$nets" "$build/6_4_eco_released.odb"
attempt=1
while :; do
  log=$logs/6_eco_route_$attempt.log
  if ECO_STEP=route ECO_ROUTE_INPUT=$input "$@" flow/eco.tcl > "$log" 2>&1; then
    cp "$log" "$logs/6_eco.log"
    echo "eco        routed in pass $attempt"
    exit 0
  fi
  echo "eco        routing pass $attempt stopped, see $log"
  tail -5 "$log"
  if [ $attempt -ge 3 ]; then
    exit 1
  fi
  python3 scripts/eco_router_nets.py "$log" "$nets" || exit 1
  ECO_STEP=release ECO_INPUT=6_4_eco_setup.odb ECO_NETS=$nets ECO_OUTPUT=6_4_eco_released.odb \
    "$@" flow/eco.tcl > "$logs/6_eco_release_$attempt.log" 2>&1 || { tail -5 "$logs/6_eco_release_$attempt.log"; exit 1; }
  input=6_4_eco_released.odb
  attempt=$((attempt + 1))
done
