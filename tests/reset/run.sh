#!/usr/bin/env bash
# Four-state reset simulation of the netlist
#
# Usage: tests/reset/run.sh [--cut-valid-reset | --tie-gate-enables] [DATABASE]
# With --cut-valid-reset, the out_valid flop no longer sees its reset, and with --tie-gate-enables,
# every clock gate's enable is tied low. Either run must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."
start=$SECONDS

fault=none
case "${1:-}" in
  --cut-valid-reset) fault=valid; shift ;;
  --tie-gate-enables) fault=gates; shift ;;
esac
database=${1:-build/papr/6_final.odb}
work=${RESET_WORK:-$(dirname "$database")/reset_sim}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
[ -f "$database" ] || { echo "reset: $database does not exist"; exit 1; }
for tool in openroad yosys iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || { echo "reset: $tool is not installed"; exit 1; }
done
mkdir -p "$work"
rm -f "$work"/{netlist.v,cells.v,flops.v,synchronizers.txt,registers.json,reset_*.json,registers.vh,sim,sim.log}

# Write the netlist
echo "reset: writing the netlist of $database"
RESET_DATABASE=$database RESET_FAULT=$fault RESET_NETLIST=$work/netlist.v \
  timeout 600 openroad -no_init -exit tests/reset/write_netlist.tcl > "$work/netlist.log" 2>&1 \
  || { tail "$work/netlist.log"; echo "reset: writing the netlist failed"; exit 1; }
grep "^reset:" "$work/netlist.log"
[ -s "$work/netlist.v" ] || { echo "reset: no netlist written"; exit 1; }

# Find the reset registers of the RTL
# The RTL is read at the register file depth of the netlist, and each reset register found there
# is matched to its netlist flop by name.
depth=$( (grep -o -E 'u_regfile\.entries\[[0-9]+\]' "$work/netlist.v" || true) | sort -u | wc -l)
[ "$depth" -gt 0 ] || { echo "reset: no register file entries in the netlist"; exit 1; }
echo "reset: finding the reset registers of the RTL at REGFILE_DEPTH $depth"
RESET_WORK_DIR=$work REGFILE_DEPTH=$depth RTL_FILES=$(python3 flow/lib/rtl_files.py files) \
  RTL_INCLUDE=$(python3 flow/lib/rtl_files.py inc) \
  timeout 600 yosys -q -l "$work/registers.log" -c tests/reset/reset_registers.tcl > /dev/null 2>&1 \
  || { tail "$work/registers.log"; echo "reset: yosys failed on the RTL"; exit 1; }
grep "^reset:" "$work/registers.log"
timeout 300 python3 tests/reset/reset_registers.py --work "$work" --netlist "$work/netlist.v" \
  --include "$work/registers.vh" || { echo "reset: matching the reset registers failed"; exit 1; }

# Model the cells
# Combinational cells come from the Liberty of both flavours, as in the scan simulation, and each
# scan flop master from the scan flop model.
echo "reset: writing cell models"
libraries=()
for group in AO INVBUF OA SIMPLE; do
  for flavour in LVT SLVT; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* 2> /dev/null | head -n 1 || true)
    [ -n "$library" ] || { echo "reset: no $group $flavour Liberty under $platform"; exit 1; }
    libraries+=("$library")
  done
done
timeout 600 yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || { tail "$work/cells.log"; echo "reset: yosys failed"; exit 1; }
masters=$(grep -o -E '^ *SDF[HL][A-Za-z0-9_]+' "$work/netlist.v" | sort -u || true)
[ -n "$masters" ] || { echo "reset: no scan flops in the netlist"; exit 1; }
{
  echo '`timescale 1ns / 1ps'
  for master in $masters; do
    edge=posedge
    [[ $master == SDFL* ]] && edge=negedge
    sed -e "s/SCAN_FLOP/$master/" -e "s/posedge CLK/$edge CLK/" tests/scan/scan_flop.v
  done
} > "$work/flops.v"

# Build and run
echo "reset: compiling with Icarus"
timeout 600 iverilog -g2012 -s papr_reset_tb -o "$work/sim" -I "$work" \
  "$work/flops.v" "$work/cells.v" tb/models/*.v "$work/netlist.v" tests/reset/papr_reset_tb.v \
  > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; echo "reset: compile failed"; exit 1; }
echo "reset: simulating"
timeout 300 vvp -n "$work/sim" 2>&1 | tee "$work/sim.log" || { echo "reset: simulation failed"; exit 1; }

# Judge the log
# Every line must be a bench line, and the closing counts must match the check lines above them.
if grep -v -q "^reset: " "$work/sim.log"; then
  echo "reset: unexpected lines in the simulation log"
  exit 1
fi
read -r passed failed < <(sed -n -E 's/^reset: ([0-9]+) passed, ([0-9]+) failed$/\1 \2/p' "$work/sim.log") || true
if [ -z "${passed:-}" ]; then
  echo "reset: no closing line in the simulation log"
  exit 1
fi
if [ "$passed" -ne "$(grep -c ', PASS$' "$work/sim.log")" ] || [ "$failed" -ne "$(grep -c ', FAIL$' "$work/sim.log")" ]; then
  echo "reset: closing counts do not match the check lines"
  exit 1
fi
echo "reset: done in $((SECONDS - start)) s"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "reset: FAILED"
  exit 1
fi
