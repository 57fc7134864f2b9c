#!/usr/bin/env bash
# ECO route with retries
set -u
build=${BUILD:?}
rm -f "$build/5_3_eco_extra_nets.txt"

# Route in one session
# Another session runs only after DRT-1231, with the wires off the net that was not reached.
for try in 1 2 3 4; do
  echo "eco_route: session $try"
  ECO_STEP=route openroad -no_init -exit flow/lib/eco.tcl
  status=$?
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  if [ "$status" -ne 3 ]; then
    echo "eco_route: session $try failed with status $status"
    exit 1
  fi
done
echo "eco_route: still no access after four sessions"
exit 1
