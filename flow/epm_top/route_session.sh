#!/bin/sh
# One route session of the ECO stage (flow/epm_top/route_steps.tcl) on STEM_unrouted.odb, taken up
# again where the router stops at its start on a pin without an access point (DRT-1231).
# A route on a routed database stopped so on a net that the ECO had not touched (run records
# "Second clean build" and "AHB crossing at a core reset"), and destroying that net's wires and
# routing again passed each time. Here each such pin is added to STEM_no_access.txt, its net loses
# its wires (flow/epm_top/unwire_pins.tcl), and the session starts again, five sessions at most.
# Usage: route_session.sh STEM FIRST LAST OPENROAD...
set -u
stem=$1 first=$2 last=$3
shift 3
rm -f "${stem}_no_access.txt"
try=1
while :; do
  if ROUTE_STEM=$stem ROUTE_FIRST=$first ROUTE_LAST=$last "$@" flow/epm_top/route_steps.tcl > "${stem}_route.log"; then
    exit 0
  fi
  pin=$(sed -n 's/.*DRT-1231\]* *Pin \([^ ]*\) does not have access point.*/\1/p' "${stem}_route.log" | head -n 1)
  if [ -z "$pin" ]; then
    echo "route session of $stem failed, see ${stem}_route.log" >&2
    exit 1
  fi
  echo "route session $try of $stem stopped on $pin without an access point" >&2
  if [ "$try" -ge 5 ]; then
    exit 1
  fi
  mv "${stem}_route.log" "${stem}_route_$try.log"
  echo "$pin" >> "${stem}_no_access.txt"
  ROUTE_STEM=$stem "$@" flow/epm_top/unwire_pins.tcl >> "${stem}_unwire.log" || exit 1
  try=$((try + 1))
done
