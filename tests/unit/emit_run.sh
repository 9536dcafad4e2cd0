#!/usr/bin/env bash
# Lint and unit simulation of ore_emit
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/emit
mkdir -p "$out"

rtl="$root/rtl/ore_funnel.sv $root/rtl/ore_format.sv $root/rtl/ore_packer.sv $root/rtl/ore_checksum.sv $root/rtl/ore_egress.sv $root/rtl/ore_emit.sv"
model=$root/tests/unit/emit_icg_model.sv
bench=$root/tests/unit/emit_tb.sv

# Lint
verilator --lint-only -Wall "$root/tests/unit/emit_lint.vlt" "$root/rtl/ore_pkg.sv" $model $rtl --top-module ore_emit

# One-lane build uses a copy of the package with LANES = 1
sed 's/parameter int LANES = 2;/parameter int LANES = 1;/' "$root/rtl/ore_pkg.sv" > "$out/ore_pkg_lanes1.sv"
grep -q 'LANES = 1;' "$out/ore_pkg_lanes1.sv"

build() {
  local name=$1
  local package=$2
  verilator --binary --timing -j 2 -Wno-TIMESCALEMOD -Wno-fatal -Wno-lint -Wno-style --top-module emit_tb \
    -Mdir "$out/obj_$name" -o emit_tb "$package" $model $rtl $bench > "$out/build_$name.log"
}

build lanes2 "$root/rtl/ore_pkg.sv"
build lanes1 "$out/ore_pkg_lanes1.sv"

status=0

for name in lanes2 lanes1; do
  "$out/obj_$name/emit_tb" +verilator+seed+7 > "$out/run_$name.log" || true
  grep -m 20 -E '^(directed|rate|ready|hold|reset|total|ERROR)' "$out/run_$name.log" || true
  grep -q '^PASS' "$out/run_$name.log" || status=1
done

# The bench must catch one wrong beat
"$out/obj_lanes2/emit_tb" +inject=100 > "$out/run_inject.log" || true
if grep -q '^FAIL' "$out/run_inject.log" && grep -q 'beat 100 data wrong' "$out/run_inject.log"; then
  echo "inject: wrong beat 100 caught"
else
  echo "inject: wrong beat 100 NOT caught"
  status=1
fi

# Four-state run
iverilog -g2012 -o "$out/emit_tb.vvp" "$root/rtl/ore_pkg.sv" $model $rtl $bench 2> "$out/build_icarus.log"
vvp -n "$out/emit_tb.vvp" +short > "$out/run_icarus.log" || true
grep -m 20 -E '^(directed|hold|reset|total|ERROR)' "$out/run_icarus.log" || true
grep -q '^PASS' "$out/run_icarus.log" || status=1

# Generic synthesis, with the clock gate cell as a black box from the library
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
cd "$root"
yosys -q -l "$out/synth.log" -p "read_liberty -lib $liberty; \
  read_slang rtl/ore_pkg.sv rtl/ore_icg.sv ${rtl//$root\//} --top ore_emit; \
  hierarchy -top ore_emit; synth -flatten -top ore_emit; stat" > /dev/null
grep -E '^ +[0-9]+ cells$' "$out/synth.log" | tail -n 1

exit $status
