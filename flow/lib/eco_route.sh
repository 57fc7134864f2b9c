#!/usr/bin/env bash
# ECO route with retries
set -u
build=${BUILD:?}
rm -f "$build/5_3_eco_extra_nets.txt"

# Route until no pin is left without access, up to four sessions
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
