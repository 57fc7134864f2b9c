#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist
#
# Usage: tests/scan/run.sh [--swap-si] [DATABASE [CHAIN_REPORT]]
# With --swap-si, two SI pins are swapped in the netlist, and the run must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

fault=none
if [ "${1:-}" = "--swap-si" ]; then
  fault=swap
  shift
fi
database=${1:-build/papr/3_5_scan.odb}
report=${2:-$(dirname "$database")/reports/scan_chains.rpt}
work=${SCAN_WORK:-$(dirname "$database")/scan_sim}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
for file in "$database" "$report"; do
  [ -f "$file" ] || { echo "scan: $file does not exist"; exit 1; }
done
mkdir -p "$work"

# Write the netlist
echo "scan: writing the netlist of $database"
SCAN_DATABASE=$database SCAN_FAULT=$fault SCAN_NETLIST=$work/netlist.v \
  openroad -no_init -exit tests/scan/write_netlist.tcl > "$work/netlist.log" 2>&1 || { tail "$work/netlist.log"; exit 1; }
grep "^scan:" "$work/netlist.log"

# Model the cells
# Combinational cells come from the Liberty of both flavours, each scan flop master from the model
# with a delay, and taps, fill and decaps have no pins.
echo "scan: writing cell models"
libraries=("$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_SS_nldm_*.lib*)
yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v"
{
  echo '`timescale 1ns / 1ps'
  for master in $(grep -o -E '^ *SDF[HL][A-Za-z0-9_]+' "$work/netlist.v" | sort -u); do
    edge=posedge
    [[ $master == SDFL* ]] && edge=negedge
    sed -e "s/SCAN_FLOP/$master/" -e "s/posedge CLK/$edge CLK/" tests/scan/scan_flop.v
  done
  for master in $(grep -o -E '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]+' "$work/netlist.v" | sort -u); do
    echo "module $master; endmodule"
  done
} > "$work/flops.v"

# Read lengths and polarities from the chain description
read -r length_bits inverted count falling < <(awk '
  $1 ~ /^[0-7]$/ { length_of[$1] = $3; if ($4 == "inverted") mask += 2 ^ $1; count++ }
  $1 == "chain" && $3 == "starts" { heads += 2 ^ $2 }
  END {
    bits = "128'"'"'h"
    for (chain = 7; chain >= 0; chain--)
      bits = bits sprintf("%04x", length_of[chain])
    print bits, mask + 0, count + 0, heads + 0
  }' "$report")
if [ "$count" -ne 8 ]; then
  echo "scan: $report describes $count chains, not 8"
  exit 1
fi
echo "scan: chain lengths $length_bits, inverting chains mask $inverted, chains with falling-edge flops mask $falling"

# Build and run
echo "scan: compiling with Icarus"
iverilog -g2005 -s papr_scan_tb -o "$work/sim" \
  -P "papr_scan_tb.LENGTHS=$length_bits" -P "papr_scan_tb.INVERTED=$inverted" -P "papr_scan_tb.FALLING_HEAD=$falling" \
  "$work/flops.v" "$work/cells.v" tb/models/*.v "$work/netlist.v" tests/scan/papr_scan_tb.v \
  > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; exit 1; }
echo "scan: simulating shift mode"
vvp -n "$work/sim" | tee "$work/sim.log"
grep -q -E "^[0-9]+ passed, 0 failed$" "$work/sim.log"
