#!/usr/bin/env bash
# Control unit tests, the control path through the full block, lint and elaboration
set -u
cd "$(dirname "$0")/../.."

out=build/ctrl
mkdir -p "$out"
unit_sources="rtl/ore_pkg.sv rtl/ore_ctrl.sv rtl/ore_counters.sv tests/unit/ctrl_tb.sv"
rtl_sources="rtl/ore_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/ore_pkg.sv$' | tr '\n' ' ')"
top_sources="$rtl_sources tb/models/fakeram_256x64.v tb/models/fakeram7_2048x39.v tests/unit/ctrl_icg_model.v"
passed=0
failed=0

record() {
  if [ "$2" = "$3" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$1: $2 (expected $3)"
}

# A run passes on a CTRL PASS line with no CTRL FAIL.
run_result() {
  if grep -q '^CTRL PASS' "$1" && ! grep -q 'CTRL FAIL' "$1"; then
    echo pass
  else
    echo fail
  fi
}

# The wrong-ID run counts as failed only on the ID read itself. A bench that
# did not build or stopped early fails too, and must not pass this step.
id_result() {
  if grep -q '^CTRL FAIL at [0-9]*: read 000: got' "$1" && grep -q '^CTRL FAIL [0-9]* of [0-9]* checks' "$1"; then
    echo fail
  else
    echo "no ID failure"
  fi
}

# unit bench, and once with a wrong ID expected, which must fail
verilator --binary --timing --threads 1 -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module ctrl_tb -Mdir "$out/unit" $unit_sources > "$out/unit_build.log" 2>&1
timeout 120 "$out/unit/Vctrl_tb" > "$out/unit_verilator.log" 2>&1
record unit_verilator "$(run_result "$out/unit_verilator.log")" pass
timeout 120 "$out/unit/Vctrl_tb" +wrong_id > "$out/unit_wrong_id.log" 2>&1
record unit_wrong_id "$(id_result "$out/unit_wrong_id.log")" fail

iverilog -g2012 -s ctrl_tb -o "$out/unit.vvp" $unit_sources > "$out/unit_icarus_build.log" 2>&1
timeout 300 vvp -n "$out/unit.vvp" > "$out/unit_icarus.log" 2>&1
record unit_icarus "$(run_result "$out/unit_icarus.log")" pass

# control path through the full block
verilator --binary --timing --threads 1 -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module ctrl_top_tb -Mdir "$out/top" $top_sources tests/unit/ctrl_top_tb.sv > "$out/top_build.log" 2>&1
timeout 300 "$out/top/Vctrl_top_tb" > "$out/top_verilator.log" 2>&1
record top_verilator "$(run_result "$out/top_verilator.log")" pass

iverilog -g2012 -s ctrl_top_tb -o "$out/top.vvp" $top_sources tests/unit/ctrl_top_tb.sv > "$out/top_icarus_build.log" 2>&1
timeout 600 vvp -n "$out/top.vvp" > "$out/top_icarus.log" 2>&1
record top_icarus "$(run_result "$out/top_icarus.log")" pass

# lint of the whole block
if verilator --lint-only -Wall --top-module dronero_ore $top_sources > "$out/lint.log" 2>&1; then
  record lint pass pass
else
  record lint fail pass
  grep '^%' "$out/lint.log"
fi

# yosys elaboration with the kit cells as black boxes
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
if timeout 900 yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_liberty -lib $lib/fakeram_256x64.lib
  read_liberty -lib $lib/fakeram7_2048x39.lib
  read_slang $rtl_sources
  hierarchy -check -top dronero_ore
  proc
  opt_clean
  stat" > /dev/null 2>&1; then
  record elaborate pass pass
else
  record elaborate fail pass
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
