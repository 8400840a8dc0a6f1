#!/usr/bin/env bash
# Mask layer check on faulty layouts

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
base=${1:?usage: mask_bad_input.sh BASE.gds}
work=${MASK_CHECK_DIR:-$root/build/eco2/mask_check}
python=${PYTHON_EXE:-python3}
failures=0
mkdir -p "$work"

run_check() {
    local name=$1 eco=$2 status=0
    "$python" "$root/checks/mask_list.py" "$base" "$eco" > "$work/$name.log" 2>&1 || status=$?
    grep '^mask_list: ' "$work/$name.log" | grep -v '^mask_list: read \|layer names from' | sed "s/^/  /"
    return $status
}

expect() {
    local name=$1 want_status=$2 pattern=$3 what=$4 status=0
    echo "mask_bad_input: $what"
    run_check "$name" "${5:-$work/$name.gds}" || status=$?
    if [ "$status" -eq "$want_status" ] && grep -q "$pattern" "$work/$name.log"; then
        echo "mask_bad_input: pass, exit $status as expected"
    else
        echo "mask_bad_input: FAIL, exit $status, expected $want_status and '$pattern'"
        failures=$((failures + 1))
    fi
}

# Build the faulty copies
echo "mask_bad_input: writing faulty copies of $base to $work"
"$python" - "$base" "$work" <<'PY' || { echo "mask_bad_input: FAIL, the copies were not written"; exit 1; }
import sys
import klayout.db as db

base, work = sys.argv[1], sys.argv[2]


def load():
    layout = db.Layout()
    layout.read(base)
    return layout, layout.top_cells()[0]


# add a Metal3 rectangle in the top cell
layout, top = load()
top.shapes(layout.layer(30, 0)).insert(db.Box(0, 0, 2000, 200))
layout.write(f"{work}/metal3.gds")
print("bad_input: metal3.gds has one Metal3 rectangle more in", top.name)

# place a new via cell, a copy of a Via2 cell, in the top cell
layout, top = load()
source = layout.cell("VIA_Via2_YX")
via = layout.create_cell("VIA_Via2_new")
via.copy_shapes(source)
top.insert(db.CellInstArray(via.cell_index(), db.Trans(0, 0)))
layout.write(f"{work}/new_via.gds")
print("bad_input: new_via.gds places a new cell", via.name, "with the shapes of", source.name, "in", top.name)

# add a Metal5 rectangle in the top cell
layout, top = load()
top.shapes(layout.layer(67, 0)).insert(db.Box(0, 0, 2000, 200))
layout.write(f"{work}/metal5.gds")
print("bad_input: metal5.gds has one Metal5 rectangle more in", top.name)

# move one Via4 instance by a routing pitch
layout, top = load()
for instance in top.each_inst():
    if "Via4" in instance.cell.name:
        before = instance.trans
        instance.transform(db.Trans(0, 480))
        print("bad_input: via4_moved.gds has", instance.cell.name, "moved from", before, "to", instance.trans)
        break
else:
    sys.exit("bad_input: no Via4 instance in the top cell")
layout.write(f"{work}/via4_moved.gds")

# add a Metal1 rectangle to a standard cell
layout, top = load()
cell = layout.cell("sg13g2_inv_1")
cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 160, 160))
layout.write(f"{work}/cell_changed.gds")
print("bad_input: cell_changed.gds has one Metal1 rectangle more in", cell.name)
PY

# Compare the layout with itself, the copies and a missing file
expect same 0 '^mask_list: changed layers: none$' "base against itself" "$base"
expect metal3 0 '^mask_list: changed layers: Metal3$' "one Metal3 rectangle added in the top cell"
expect new_via 0 '^mask_list: changed layers: Metal2 Via2 Metal3$' "a new via cell placed in the top cell"
expect metal5 1 '^mask_list: changed layers: .*Metal5' "one Metal5 rectangle added in the top cell"
expect via4_moved 1 '^mask_list: changed layers: .*Via4' "one Via4 instance moved"
expect cell_changed 1 '^mask_list: changed cell sg13g2_inv_1' "one Metal1 rectangle added to a standard cell"
expect missing 1 '^mask_list: FAIL, .* is missing' "a missing layout" "$work/missing.gds"

if [ $failures -ne 0 ]; then
    echo "mask_bad_input: FAIL, $failures cases"
    exit 1
fi
echo "mask_bad_input: every case passes"
