#!/usr/bin/env bash
# Bad copies of a sign-off folder, on which the baseline scripts must fail
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
    echo "usage: baseline_cases.sh SIGNOFF_DIR DATABASE OUT_DIR" >&2
    exit 2
fi
signoff=$(realpath "$1")
database=$2
out=$3
make=${MAKE:-make}
for file in report.json power/instances.tsv power/clocks.log parasitics/TT.spef parasitics/FF.spef; do
    if [ ! -f "$signoff/$file" ]; then
        echo "baseline cases: $signoff/$file not found"
        exit 1
    fi
done

# A case folder links to every file of the sign-off folder that the scripts
# read; each case then replaces or removes one of them. A link is removed
# before its file is replaced, since cp onto a link writes through it into
# the sign-off folder.
case_folder() {
    local folder=$out/$1
    rm -rf "$folder"
    mkdir -p "$folder/power" "$folder/parasitics"
    ln -s "$signoff/report.json" "$folder/report.json"
    ln -s "$signoff/power/instances.tsv" "$signoff/power/clocks.log" "$folder/power/"
    ln -s "$signoff/parasitics/TT.spef" "$signoff/parasitics/FF.spef" "$folder/parasitics/"
}

failures=0
expect_failure() {
    local name=$1 message=$2 target=$3
    local log=$out/$name.log
    if $make --no-print-directory "$target" BASELINE_SIGNOFF="$out/$name" BASELINE_DB="$database" \
        BASELINE_DIR="$out/$name/result" > "$log" 2>&1; then
        echo "case $name: $target passed, but must fail (see $log)"
        failures=$((failures + 1))
    elif grep -q -- "$message" "$log"; then
        echo "case $name: $target failed as it must: $(grep -m1 -- "$message" "$log")"
    else
        echo "case $name: $target failed without '$message' (see $log)"
        failures=$((failures + 1))
    fi
}

mkdir -p "$out"

# Clock power
case_folder clock-sum
rm "$out/clock-sum/report.json"
cp tests/cases/clock_power_off.json "$out/clock-sum/report.json"
expect_failure clock-sum "differ from sign-off's clock power" clock-power

case_folder clock-missing-instance
rm "$out/clock-missing-instance/power/instances.tsv"
grep -v -P '^clk_core_trunk_1\t' "$signoff/power/instances.tsv" > "$out/clock-missing-instance/power/instances.tsv"
expect_failure clock-missing-instance "missing from instances.tsv" clock-power

# A logic cell added to the clock group fits no class.
case_folder clock-logic-cell
rm "$out/clock-logic-cell/power/clocks.log"
logic=$(awk -F'\t' '$2 ~ /^AND2x2/ {print $1; exit}' "$signoff/power/instances.tsv")
{ echo "GROUP clock $logic"; cat "$signoff/power/clocks.log"; } > "$out/clock-logic-cell/power/clocks.log"
expect_failure clock-logic-cell "fall in no class" clock-power

case_folder clock-no-spef
rm "$out/clock-no-spef/parasitics/TT.spef"
expect_failure clock-no-spef "TT.spef not found" clock-power

# Hold cells
case_folder hold-no-spef
rm "$out/hold-no-spef/parasitics/FF.spef"
expect_failure hold-no-spef "FF.spef not found" hold-classes

case_folder hold-no-power
rm "$out/hold-no-power/power/instances.tsv"
grep -v -P '^hold\d+\t' "$signoff/power/instances.tsv" > "$out/hold-no-power/power/instances.tsv"
expect_failure hold-no-power "hold cells missing from" hold-classes

if [ $failures -gt 0 ]; then
    echo "baseline cases: $failures cases did not fail as they must"
    exit 1
fi
echo "baseline cases: every case failed as it must"
