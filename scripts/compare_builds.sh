#!/bin/sh
# Compares two builds of the block stage by stage: the synthesis netlist,
# every place-and-route database and the GDS, byte for byte. Where two
# databases differ, both are dumped (scripts/db_dump.tcl: DEF and guides) and
# the dumps are compared line by line, sorted, so that the report tells a
# difference of order from one of content.
#
# usage: scripts/compare_builds.sh BUILD_A BUILD_B REPORT
# Exits 1 if any file is missing or any dump differs in content; a database
# that differs only in order (sorted dumps equal), and a GDS that differs only
# in its date stamps, is reported and passes.
set -u
a=$1
b=$2
report=$3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0
: > "$report"

same_bytes() {
  if [ ! -f "$1" ] || [ ! -f "$2" ]; then
    echo "MISSING $(basename "$1"): $1 or $2 not found" >> "$report"
    status=1
    return 2
  fi
  cmp -s "$1" "$2"
}

same_bytes "$a/synth/dronero_ore.v" "$b/synth/dronero_ore.v"
case $? in
  0) echo "same bytes  synth/dronero_ore.v" >> "$report" ;;
  1) echo "DIFFERENT   synth/dronero_ore.v" >> "$report"; status=1 ;;
esac

for stage in floorplan grid place cts groute route eco_clock eco_setup eco_leakage eco_hold eco_routed eco final; do
  same_bytes "$a/pnr/$stage.odb" "$b/pnr/$stage.odb"
  result=$?
  if [ $result -eq 2 ]; then
    continue
  fi
  if [ $result -eq 0 ]; then
    echo "same bytes  pnr/$stage.odb" >> "$report"
    continue
  fi
  for side in a b; do
    eval db=\$$side/pnr/$stage.odb
    if ! DUMP_DB=$db DUMP_OUT=$work/$side.$stage openroad -exit -no_splash -threads 1 scripts/db_dump.tcl \
        > "$work/$side.$stage.log" 2>&1; then
      echo "FAILED dump of $db" >> "$report"
      tail -5 "$work/$side.$stage.log" >> "$report"
      status=1
      continue 2
    fi
  done
  for kind in def guides; do
    if cmp -s "$work/a.$stage.$kind" "$work/b.$stage.$kind"; then
      echo "same text   pnr/$stage.odb $kind" >> "$report"
      continue
    fi
    lines=$(diff "$work/a.$stage.$kind" "$work/b.$stage.$kind" | grep -c '^[<>]')
    sort "$work/a.$stage.$kind" > "$work/a.sorted"
    sort "$work/b.$stage.$kind" > "$work/b.sorted"
    if cmp -s "$work/a.sorted" "$work/b.sorted"; then
      echo "order only  pnr/$stage.odb $kind ($lines lines differ in place, none once sorted)" >> "$report"
    else
      content=$(diff "$work/a.sorted" "$work/b.sorted" | grep -c '^[<>]')
      echo "DIFFERENT   pnr/$stage.odb $kind ($content lines differ once sorted)" >> "$report"
      diff "$work/a.sorted" "$work/b.sorted" | grep '^[<>]' | head -10 | sed 's/^/    /' >> "$report"
      status=1
    fi
  done
done

# The GDS carries the time of its writing in the header of the library and
# of every structure, so two streams are also compared record by record with
# those dates left out.
same_bytes "$a/pnr/final.gds" "$b/pnr/final.gds"
case $? in
  0) echo "same bytes  pnr/final.gds" >> "$report" ;;
  1) python3 scripts/gds_same_but_dates.py "$a/pnr/final.gds" "$b/pnr/final.gds" >> "$report" || status=1 ;;
esac
cat "$report"
exit $status
