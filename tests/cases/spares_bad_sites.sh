#!/usr/bin/env bash
# The placement stage run on a spare list with five cells on places that are not legal
#
#   tests/cases/spares_bad_sites.sh OUT_DIR
#
# The flow folder is copied to OUT_DIR and only the copy's list is changed.
# The stage must stop before global placement and name all five cells.
set -euo pipefail

out=${1:?usage: tests/cases/spares_bad_sites.sh OUT_DIR}
rm -rf "$out"
mkdir -p "$out/pnr"
cp -r flow "$out/flow"
cp build/pnr/grid.odb build/pnr/regions.tcl "$out/pnr/"

# Into column B's pin-side blockage, off the site grid, flipped against its
# row, onto its neighbour, and past the core's east edge
list=$out/flow/dronero_ore/spares.csv
awk -F, -v OFS=, '
  $2 == "spare_06_inv_0"  { $4 = "48.006" }
  $2 == "spare_01_buf_0"  { $4 = sprintf("%.3f", $4 + 0.027) }
  $2 == "spare_12_nor2_0" { $6 = ($6 == "MX" ? "R0" : "MX") }
  $2 == "spare_15_aoi21_0" { aoi_x = $4 }
  $2 == "spare_15_xor2_0" { $4 = aoi_x }
  $2 == "spare_20_tielo"  { $4 = "141.264" }
  { print }
' flow/dronero_ore/spares.csv > "$list"
diff flow/dronero_ore/spares.csv "$list" || true

status=0
BLOCK=dronero_ore BLOCK_DIR=$out/flow/dronero_ore PNR_DIR=$out/pnr TECH_TCL=build/tech/tech.tcl \
  NETLIST=build/synth/dronero_ore.v SDC=constraints/func.sdc \
  openroad -exit -no_splash -threads 1 "$out/flow/lib/place.tcl" > "$out/place.log" 2>&1 || status=$?
grep -E '^(ERROR|spares):' "$out/place.log"
echo "placement stage exited with $status"
[ "$status" -ne 0 ]
