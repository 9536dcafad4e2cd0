#!/usr/bin/env bash
# Hand mutants of the egress hold and of the backlog estimate against every bench run: scripts/hold_mutants.sh [LIST]
set -u
cd "$(dirname "$0")/.."

list=${1:-scripts/hold_mutants.tsv}
out=${HOLD_MUTANTS_OUT:-build/hold_mutants}
threads=${THREADS:-4}

for tool in verilator python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "hold_mutants: $tool not found"
    exit 2
  fi
done
if [ ! -f "$list" ]; then
  echo "hold_mutants: no mutant list $list"
  exit 2
fi

# Sources and runs as design.json gives them. The kit's clock gate cell has no Verilator
# model, so ore_icg comes from the unit tests' behavioural gate.
rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("ore_icg.sv")))') || exit 2
plusargs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') || exit 2
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 2
models="tb/models/fakeram_256x64.v tb/models/fakeram7_2048x39.v tests/unit/emit_icg_model.sv"
bench="tb/ore_tb_pkg.sv tb/dronero_ore_tb.sv"

rm -rf "$out"
mkdir -p "$out"
results=$out/results.tsv
printf 'mutant\tfile\tverdict\tfirst failing run\tfirst failure\n' > "$results"

# one RTL copy with at most one change
prepare() {
  local name=$1 file=$2 text=$3 replacement=$4
  mkdir -p "$out/$name"
  cp -r rtl "$out/$name/rtl"
  [ "$name" = none ] && return 0
  python3 - "$out/$name/rtl/$file" "$text" "$replacement" <<'EOF'
import sys
path, text, replacement = sys.argv[1:]
text = text.replace("\\n", "\n")
replacement = replacement.replace("\\n", "\n")
try:
    source = open(path).read()
except OSError as error:
    sys.exit("cannot read %s: %s" % (path, error))
if source.count(text) != 1:
    sys.exit("text found %d times in %s" % (source.count(text), path))
open(path, "w").write(source.replace(text, replacement))
EOF
}

build() {
  local name=$1
  local sources
  sources=$(for f in $rtl; do echo "$out/$name/$f"; done)
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module dronero_ore_tb -Mdir "$out/$name/obj" -o bench -Itb \
    $models $sources $bench > "$out/$name/build.log" 2>&1
}

# Prints the first failing run and its first failure, or nothing when every run passes.
run_all() {
  local name=$1 index=0 args log last
  while IFS= read -r args; do
    index=$((index + 1))
    log=$out/$name/run$index.log
    timeout 120 "$out/$name/obj/bench" +verilator+quiet $args +period_ns="$period" > "$log" 2>&1 &
  done <<< "$plusargs"
  wait
  index=0
  while IFS= read -r args; do
    index=$((index + 1))
    log=$out/$name/run$index.log
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
      printf '%s\t%s\n' "$args" "$(grep -m 1 'BENCH FAIL' "$log" || echo "last line: $last")"
      return
    fi
  done <<< "$plusargs"
}

status=0

# unchanged RTL
prepare none - - -
if ! build none; then
  echo "hold_mutants: the unchanged RTL does not build, see $out/none/build.log"
  exit 2
fi
failure=$(run_all none)
if [ -n "$failure" ]; then
  echo "hold_mutants: the unchanged RTL fails $failure"
  exit 1
fi
echo "unchanged RTL: every run passes"

count=0
while IFS=$'\t' read -r name file text replacement; do
  case "$name" in ''|'#'*) continue ;; esac
  count=$((count + 1))
  if [ -z "$replacement" ]; then
    verdict="not applied"
    detail="fewer than four fields"
  elif ! detail=$(prepare "$name" "$file" "$text" "$replacement" 2>&1); then
    verdict="not applied"
  elif ! build "$name"; then
    verdict="no build"
    detail="see $out/$name/build.log"
  else
    failure=$(run_all "$name")
    if [ -n "$failure" ]; then
      verdict=caught
      detail=$failure
    else
      verdict=survived
      detail="every run passes"
    fi
  fi
  [ "$verdict" = caught ] || status=1
  printf '%-26s %-15s %-12s %s\n' "$name" "$file" "$verdict" "$detail"
  printf '%s\t%s\t%s\t%s\n' "$name" "$file" "$verdict" "$detail" >> "$results"
  rm -rf "$out/$name/obj"
done < "$list"

if [ "$count" -eq 0 ]; then
  echo "hold_mutants: no mutant in $list"
  exit 2
fi
caught=$(grep -c $'\tcaught\t' "$results")
echo "hold_mutants: $caught of $count caught"
exit $status
