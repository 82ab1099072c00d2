#!/usr/bin/env bash
# Trial, outside the build and CI (record: the tops of the current design,
# section "Trial: path repeaters before the global route").
# Usage, from the repository root once the top's clock tree is built:
#   runs/trials/gr-path-repeaters.sh REV TRIAL_DIR [segment]
# With "segment", the port strings are measured segment by segment along
# the way round the slices (runs/trials/port-ways-by-segment.patch applied
# to a copy of flow/scripts/eco_port_ways.tcl in TRIAL_DIR); without it, as
# the flow measures them.
set -euo pipefail
rev=$1
trial=$2
mkdir -p "$trial/reports" "$trial/logs"
export LEVEL=sfs_top REV=$rev THREADS=2 SIGNOFF_MODE=func PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 \
  SDC_FILE=constraints/sfs_top.sdc GR_REPAIR=1 CTS_REPAIR=1
RTL_FILES="$(jq -r '.files | join(" ")' designs/sfs_top-$rev.json)"
export RTL_FILES
port_ways=flow/scripts/eco_port_ways.tcl
if [ "${3:-}" = segment ]; then
  cp flow/scripts/eco_port_ways.tcl "$trial/eco_port_ways.tcl"
  patch -s "$trial/eco_port_ways.tcl" runs/trials/port-ways-by-segment.patch
  port_ways=$trial/eco_port_ways.tcl
fi
BUILD_DIR=build/sfs_top-$rev OUT_DB=$trial/4_cts.odb PORT_WAYS=$port_ways \
  openroad -no_init -no_splash -exit runs/trials/gr-path-repeaters.tcl > "$trial/edits.log" 2>&1
BUILD_DIR=$trial CORNERS="SS FF" \
  openroad -no_init -no_splash -exit flow/scripts/global_route.tcl > "$trial/global_route.log" 2>&1
grep '^summary: \(stage\|wns_ps\|tns_ps\|hold_wns_ps\)' "$trial/global_route.log"
