#!/usr/bin/env bash
# Scan shift simulation of every chain, on a netlist written from a flow database
#
#   scripts/scan_shift.sh DATABASE.odb [OUT_DIR]
#
# SHIFT_NETLIST=file.v simulates that netlist in place of the one written
# from the database, which still gives the chain lengths. ECO_SPARES names a
# metal-only ECO's list of used spares, whose spare flops must be on a chain.

set -uo pipefail

database=${1:?usage: scripts/scan_shift.sh DATABASE.odb [OUT_DIR]}
out=${2:-build/scan/shift}
threads=${THREADS:-8}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
here=$(dirname "$0")

fail() {
  echo "scan shift: FAIL, $1"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
mkdir -p "$out/cells"
rm -f "$out/netlist.v" "$out/chains.txt" "$out/shift.vvp" "$out/shift.log"

# Netlist and chain table
SHIFT_DB=$database SHIFT_DIR=$out \
  openroad -no_init -no_splash -exit -threads "$threads" "$here/scan_shift.tcl" > "$out/openroad.log" 2>&1 \
  || { tail -20 "$out/openroad.log"; fail "openroad stopped"; }
grep '^trace:' "$out/openroad.log"
[ -s "$out/chains.txt" ] || fail "no chain table"
netlist=${SHIFT_NETLIST:-$out/netlist.v}
[ -f "$netlist" ] || fail "no netlist $netlist"

# Cell models
# The kit has RVT models only, so LVT and SLVT get renamed copies. Flop and
# latch outputs get 1 ns of delay, because with zero-delay cells a flop behind
# a clock gate is clocked a delta late and takes its neighbour's new value.
# The gates that only feed timing-check conditions are dropped, which halves
# the run, since nothing here reads specify blocks.
for vt in R L SL; do
  for file in "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$models/empty.v"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$out/cells/${vt}_$(basename "$file")"
  done
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #1 (\2,/' \
    -e '/Additional timing gates/,/^\s*specify/{/^\s*specify/!d}' \
    "$models"/asap7sc7p5t_SEQ_RVT_*.v > "$out/cells/${vt}_seq.v"
done
grep -q 'buf #1 (QN,' "$out/cells/L_seq.v" || fail "flop models not delayed"

# Compile and shift
iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb \
  "$here/scan_shift_tb.v" "$netlist" "$out"/cells/*.v tb/models/fakeram_256x64.v tb/models/fakeram7_2048x39.v \
  > "$out/iverilog.log" 2>&1 || { tail -20 "$out/iverilog.log"; fail "iverilog stopped"; }
timeout 900 vvp -n "$out/shift.vvp" +chains="$out/chains.txt" > "$out/shift.log" 2>&1
status=$?
grep -E '^(chain|scan shift)' "$out/shift.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q '^scan shift: PASS' "$out/shift.log" || exit 1
grep -q 'trace: .* 0 broken' "$out/openroad.log" || fail "broken chains in $database"
