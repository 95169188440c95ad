#!/bin/bash
# Incremental-route probe on a small routed layout: ASAP7's gcd from the OpenROAD-flow-scripts installation, built
# by that installation's own make (not the project's flow) at 70% utilization, then a few buffers added and routed
# by the project's incremental route (flow/eco_route.tcl, eco_round.tcl, eco_zone.tcl), and the router's checker
# over the result in a fresh session.
# Usage: run.sh WORK [ZONE_UM]  (ZONE_UM 0 holds every wire, the fourth pass's mode, which must leave markers)
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=$1
zone=${2:-0.2}
mkdir -p "$work/layout" "$work/h$zone/flow" "$work/h$zone/build/edec/reports"
routed=$work/layout/results/asap7/gcdprobe/base/5_2_route.odb
if [ ! -f "$routed" ]; then
  make -C "$FLOW_HOME" DESIGN_CONFIG="$here/gcd_config.mk" WORK_HOME="$work/layout" NUM_CORES=2 \
    > "$work/layout/make.log" 2>&1 || { tail -n 5 "$work/layout/make.log"; exit 1; }
fi
cd "$work/h$zone"
for file in eco_route.tcl eco_round.tcl eco_zone.tcl; do ln -sf "$repo/flow/$file" flow/$file; done
cp "$here/settings.tcl" flow/settings.tcl
SRC=$routed NBUF=5 ECO_ZONE_UM=$zone openroad -exit -no_splash "$here/edit.tcl" > edit.log 2>&1 \
  || { tail -n 5 edit.log; exit 1; }
grep '^probe:' edit.log
FROM=probe PREFIX=probe ROUND=1 ECO_ZONE_UM=$zone openroad -exit -no_splash flow/eco_zone.tcl > zone.log 2>&1 \
  || { tail -n 5 zone.log; exit 1; }
grep -E '^probe:' zone.log
openroad -exit -no_splash "$here/check.tcl" > check.log 2>&1 || { tail -n 5 check.log; exit 1; }
grep '^probe:' check.log
