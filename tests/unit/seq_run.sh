#!/usr/bin/env bash
# Sequencer unit tests: lint, Icarus run, and runs with a forwarding path or a backlog term cut
set -u
cd "$(dirname "$0")/../.."

out=build/seq
mkdir -p "$out"
rtl="rtl/ore_pkg.sv rtl/ore_icg.sv rtl/ore_seq.sv rtl/ore_write_buffer.sv rtl/ore_dispatch_queue.sv
     rtl/ore_record_update.sv rtl/ore_backlog.sv rtl/ore_bank_ram.sv rtl/ore_profile_ram.sv"
models="tb/models/fakeram_256x64.v tb/models/fakeram7_2048x39.v tests/unit/seq_icg_model.v"
status=0

# A run fails only on the bench's own verdict. One that timed out or never
# started gives none, which counts against it whatever was expected.
check() {
  local name=$1
  local want=$2
  local log=$3
  if grep -q '^PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    got=pass
  elif grep -q '^FAIL: [0-9]* errors' "$log"; then
    got=fail
  else
    got="no verdict"
  fi
  echo "$name: $got (expected $want)"
  if [ "$got" != "$want" ]; then
    status=1
  fi
}

if verilator --lint-only -Wall tests/unit/seq_lint.vlt $rtl $models --top-module ore_seq > "$out/lint.log" 2>&1; then
  echo "lint: pass"
else
  echo "lint: fail"
  status=1
fi

iverilog -g2012 -s ore_seq_tb -o "$out/seq_tb.vvp" $rtl $models tests/unit/ore_seq_tb.sv > "$out/icarus_build.log" 2>&1 || status=1
timeout 600 vvp -n "$out/seq_tb.vvp" > "$out/icarus.log" 2>&1
check icarus pass "$out/icarus.log"

# Each cut path must be caught by the cases before the egress model phase,
# which these runs leave out
for path in self up wb copy backlog; do
  timeout 600 vvp -n "$out/seq_tb.vvp" +mutate_$path +model_events=0 > "$out/icarus_mutate_$path.log" 2>&1
  check "icarus_mutate_$path" fail "$out/icarus_mutate_$path.log"
done

verilator --binary --timing --threads 1 -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module ore_seq_tb -Mdir "$out/vobj" $rtl $models tests/unit/ore_seq_tb.sv > "$out/verilator_build.log" 2>&1 || status=1
# The Verilator runs give the egress model phase ten times its default events,
# because a cut stall or hold term shows only a few times at the default.
model="+model_events=80000"
"$out/vobj/Vore_seq_tb" $model > "$out/verilator.log" 2>&1
check verilator pass "$out/verilator.log"
"$out/vobj/Vore_seq_tb" +mutate_copy > "$out/verilator_mutate_copy.log" 2>&1
check verilator_mutate_copy fail "$out/verilator_mutate_copy.log"

# Each stall and hold term of the estimate must be caught by the egress model phase
for path in floor held restart; do
  "$out/vobj/Vore_seq_tb" $model +mutate_$path > "$out/verilator_mutate_$path.log" 2>&1
  check "verilator_mutate_$path" fail "$out/verilator_mutate_$path.log"
done

exit $status
