#!/bin/sh
# Kit DRC deck on the grid alone: markers by rule for a database's special wiring
#
# scripts/grid_drc.sh GRID_DB OUT_DIR
set -e

if [ $# -ne 2 ] || [ ! -f "$1" ]; then
  echo "usage: scripts/grid_drc.sh GRID_DB OUT_DIR" >&2
  exit 1
fi
grid_db=$(realpath "$1")
mkdir -p "$2"
out=$(realpath "$2")
tech_tcl=$(realpath "${TECH_TCL:-build/tech/tech.tcl}")
deck=${DRC_DECK:-/opt/orfs/flow/platforms/asap7/drc/asap7.lydrc}
threads=${DRC_THREADS:-4}

# Placed cells and signal wires would bury the grid's markers, so only the
# supply nets' special wiring and the macros go into the DEF.
cat > "$out/def.tcl" <<TCL
read_db $grid_db
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getType] ne "BLOCK"} {
    odb::dbInst_destroy \$inst
  }
}
foreach net [\$block getNets] {
  if {[\$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy \$net
  }
}
write_def $out/grid.def
TCL
openroad -exit -no_splash "$out/def.tcl" > "$out/def.log" 2>&1

klayout -zz -r flow/lib/stream.py -rd tech_tcl="$tech_tcl" -rd def_file="$out/grid.def" \
  -rd top=dronero_ore -rd out_file="$out/grid.gds" > "$out/stream.log" 2>&1

# The rails and their V1 arrays come from pdngen as before, and the deck
# spends hours on the V1 arrays' millions of cuts, so M1 (19) and V1 (21)
# are taken out of the GDS that the deck reads.
cat > "$out/strip.py" <<'PY'
import pya

layout = pya.Layout()
layout.read(in_file)  # noqa: F821
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if (info.layer, info.datatype) in ((19, 0), (21, 0)):
        layout.clear_layer(layer_index)
layout.write(out_file)  # noqa: F821
PY
klayout -zz -r "$out/strip.py" -rd in_file="$out/grid.gds" -rd out_file="$out/upper.gds" > "$out/strip.log" 2>&1

# The kit's deck asks for 8 threads, so a copy with our own count is run.
sed "s/^threads(.*)/threads($threads)/" "$deck" > "$out/deck.lydrc"
klayout -b -r "$out/deck.lydrc" -rd in_gds="$out/upper.gds" -rd report_file="$out/drc.lyrdb" > "$out/drc.log" 2>&1

# Markers by rule
python3 - "$out/drc.lyrdb" > "$out/drc_counts.txt" <<'PY'
import collections
import sys
import xml.etree.ElementTree as tree

counts = collections.Counter()
for item in tree.parse(sys.argv[1]).getroot().iter("item"):
    counts[item.findtext("category").strip("'")] += 1
for rule in sorted(counts):
    print(f"{rule} {counts[rule]}")
print(f"total {sum(counts.values())}")
PY
cat "$out/drc_counts.txt"
