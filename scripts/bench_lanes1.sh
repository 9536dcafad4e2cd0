#!/usr/bin/env bash
# The testbench on a one-lane copy of the RTL: scripts/bench_lanes1.sh [PLUSARGS ...]
set -u
cd "$(dirname "$0")/.."

out=${BENCH_LANES1_OUT:-build/bench_lanes1}
threads=${THREADS:-4}

for tool in verilator python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "bench_lanes1: $tool not found"
    exit 2
  fi
done

# Runs as design.json gives them, or as named on the command line. same_session is left out by
# default because its check of one session accepted exactly five cycles apart needs two lanes.
if [ $# -gt 0 ]; then
  plusargs=$(printf '%s\n' "$@")
else
  plusargs=$(python3 -c 'import json; print("\n".join(a for a in json.load(open("design.json"))["bench"]["plusargs"] if a != "+test=same_session"))') || exit 2
fi
rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("ore_icg.sv")))') || exit 2
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 2

# The kit's clock gate cell has no Verilator model, so ore_icg comes from the unit tests' gate.
models="tb/models/fakeram_256x64.v tb/models/fakeram7_2048x39.v tests/unit/emit_icg_model.sv"
bench="tb/ore_tb_pkg.sv tb/dronero_ore_tb.sv"

rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
sed -i 's/parameter int LANES = 2;/parameter int LANES = 1;/' "$out/rtl/ore_pkg.sv"
if ! grep -q 'parameter int LANES = 1;' "$out/rtl/ore_pkg.sv"; then
  echo "bench_lanes1: LANES not found in rtl/ore_pkg.sv"
  exit 2
fi

sources=$(for f in $rtl; do echo "$out/$f"; done)
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module dronero_ore_tb -Mdir "$out/obj" -o bench -Itb \
    $models $sources $bench > "$out/build.log" 2>&1; then
  echo "bench_lanes1: the bench does not build, see $out/build.log"
  exit 2
fi

status=0
index=0
while IFS= read -r args; do
  index=$((index + 1))
  log=$out/run$index.log
  timeout 120 "$out/obj/bench" +verilator+quiet $args +period_ns="$period" > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  printf '%-24s %-4s %s\n' "$args" "$verdict" "$log"
  grep -m 5 'BENCH FAIL' "$log"
  grep -E '^(stall-end|split stream|hold cleared)' "$log"
done <<< "$plusargs"

exit $status
