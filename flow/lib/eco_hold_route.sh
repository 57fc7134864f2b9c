#!/usr/bin/env bash
# ECO route with held wiring
set -euo pipefail

: "${ECO_DEF:?patched DEF}" "${ECO_NETS:?list of changed nets}" "${ECO_OUT:?routed .odb}"
: "${BUILD:?}" "${PLATFORM_DIR:?}" "${THREADS:?}"
export FLOW_BLOCK=${FLOW_BLOCK:-flow/papr}
export ECO_WORK=$BUILD/eco_hold
lib=$(dirname "$0")
mkdir -p "$ECO_WORK"
rm -f "$ECO_WORK"/{routed.def,spliced.def,routed.odb,final.def,route_drc.rpt,antenna.rpt,nets.txt,keepouts*.txt,check_*.rpt,held_*.txt}
total=$(date +%s)

# Run one step and report its time
step() {
  local name=$1 log=$ECO_WORK/$1.log start
  shift
  start=$(date +%s)
  echo "eco_hold: $name started, log in $log"
  if ! "$@" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "eco_hold: $name FAILED"
    exit 1
  fi
  grep -h -e "^FLOW" -e "^eco_hold_splice" "$log" || true
  echo "eco_hold: $name done in $(( $(date +%s) - start )) s"
}

# Note the RECT patches of every net
step patches python3 "$lib/eco_hold_splice.py" patches --def "$ECO_DEF" --out "$ECO_WORK/patches.txt"

# Route, check and route again clear of the held wires that break a rule
# The router keeps some rules, such as corner spacing, only between nets that it routes, and not
# against the special wiring that stands for the held nets. So the new wiring is checked against
# the held wires afterwards. The held nets that the first check names are routed again with the
# changed nets, since a new cell's pins can leave no legal way past them. After that a marker
# becomes a keep-out box of its held net, so that the router moves no further held wire.
export ECO_PATCHES=$ECO_WORK/patches.txt
export ECO_KEEPOUTS=$ECO_WORK/keepouts.txt
export ECO_NETS_GIVEN=$ECO_NETS
export ECO_NETS=$ECO_WORK/nets.txt
cp "$ECO_NETS_GIVEN" "$ECO_NETS"
: > "$ECO_KEEPOUTS"
rounds=4
for round in $(seq 1 $rounds); do

  # Route the listed nets in a scratch session
  step route_$round openroad -no_init -exit "$lib/eco_hold_route.tcl"
  grep -h -E "DRT-0(16[56]|15[67]|18[12]|19[4589]|267)|DRT-1231|PinNoAp|macroNoAp|GRT-0014|^Total wire length =" \
    "$ECO_WORK/route_$round.log" || true

  # Splice their wiring into the patched DEF
  step splice_$round python3 "$lib/eco_hold_splice.py" splice --def "$ECO_DEF" --routed "$ECO_WORK/routed.def" \
    --nets "$ECO_NETS" --out "$ECO_WORK/spliced.def"

  # Read it back, check opens and antennas, and write the database
  export ECO_SPLICED=$ECO_WORK/spliced.def
  step load_$round openroad -no_init -exit "$lib/eco_hold_load.tcl"

  # Check the rules around the listed nets
  export ECO_CHECK_DB=$ECO_WORK/routed.odb ECO_CHECK_REPORT=$ECO_WORK/check_$round.rpt ECO_CHECK_NETS=$ECO_WORK/held_$round.txt
  export ECO_CHECK_KEEPOUTS=$ECO_WORK/keepouts_$round.txt
  step check_$round openroad -no_init -exit "$lib/eco_hold_check.tcl"
  if ! grep -q . "$ECO_WORK/held_$round.txt"; then
    if grep -q "violation type" "$ECO_WORK/check_$round.rpt"; then
      cat "$ECO_WORK/check_$round.rpt"
      echo "eco_hold: FAILED, markers between the listed nets remain"
      exit 1
    fi
    break
  fi
  if [ "$round" -eq "$rounds" ]; then
    cat "$ECO_WORK/check_$round.rpt"
    echo "eco_hold: FAILED, held nets still break rules after $rounds rounds"
    exit 1
  fi
  if [ "$round" -eq 1 ]; then
    echo "eco_hold: round $round, $(grep -c . "$ECO_WORK/held_$round.txt") held nets break a rule beside the new wiring, routing them again"
    cat "$ECO_WORK/held_$round.txt" >> "$ECO_NETS"
  else
    echo "eco_hold: round $round, $(grep -c . "$ECO_WORK/held_$round.txt") held nets break a rule beside the new wiring, routing clear of them"
    cat "$ECO_WORK/keepouts_$round.txt" >> "$ECO_KEEPOUTS"
  fi
done

# Hold every other net to its input wiring
step compare python3 "$lib/eco_hold_splice.py" compare --before "$ECO_DEF" --after "$ECO_WORK/final.def" \
  --nets "$ECO_NETS"

# List the held nets that were routed again, and the keep-out boxes
grep -v -x -F -f "$ECO_NETS_GIVEN" "$ECO_NETS" > "${ECO_OUT%.odb}_moved.txt" || true
cp "$ECO_KEEPOUTS" "${ECO_OUT%.odb}_keepouts.txt"
echo "eco_hold: $(grep -c . "$ECO_NETS_GIVEN") changed nets and $(grep -c . "${ECO_OUT%.odb}_moved.txt" || true) held nets routed in $round rounds, with $(grep -c . "$ECO_KEEPOUTS" || true) keep-out boxes"

mv "$ECO_WORK/routed.odb" "$ECO_OUT"
mv "$ECO_WORK/final.def" "${ECO_OUT%.odb}.def"
echo "eco_hold: wrote $ECO_OUT and ${ECO_OUT%.odb}.def in $(( $(date +%s) - total )) s"
