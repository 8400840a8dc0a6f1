#!/usr/bin/env python3
"""Mask layers changed between two layouts."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# layers that a metal-only change may touch, every datatype
ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}

START = time.time()


def say(text):
    print(f"mask_list: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def layer_properties_file(given):
    if given:
        return given
    candidates = []
    if os.environ.get("PDK_ROOT"):
        candidates.append(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    if os.environ.get("PLATFORM_DIR"):
        candidates.append(os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.lyp"))
    candidates.append(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/sg13g2.lyp"))
    for path in candidates:
        if os.path.isfile(path):
            return path
    fail("no layer properties file in " + ", ".join(candidates))


def layer_names(path):
    """Map (layer, datatype) to the kit's layer name and purpose."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0].strip()
        if "." not in name or "/" not in source:
            continue
        layer, datatype = source.split("/")
        kit_name, purpose = name.split(".", 1)
        names[(int(layer), int(datatype))] = (kit_name, purpose)
    if not names:
        fail(f"no layers named in {path}")
    return names


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    say(f"read {path}: {layout.cells()} cells, top {tops[0].name} ({time.time() - START:.1f} s)")
    return layout


def shape_keys(layout, cell):
    """Each layer's shapes of one cell, as a count of each shape."""
    keys = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = Counter(str(shape) for shape in shapes.each())
    return keys


def instance_keys(layout, cell):
    """The cell's instances by child name, transformation and array."""
    keys = Counter()
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        keys[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), array)] += 1
    return keys


def flat_counts(layout):
    """Shapes on each layer that one placement of each cell puts down."""
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        count = Counter()
        for index in layout.layer_indexes():
            size = cell.shapes(index).size()
            if size:
                info = layout.get_info(index)
                count[(info.layer, info.datatype)] += size
        for instance in cell.each_inst():
            copies = instance.na * instance.nb if instance.is_regular_array() else 1
            for key, size in counts[layout.cell(instance.cell_index).name].items():
                count[key] += size * copies
        counts[cell.name] = count
    return counts


def placements(layout):
    """How often each cell is placed in the whole chip."""
    count = Counter()
    count[layout.top_cells()[0].name] = 1
    for cell_index in layout.each_cell_top_down():
        cell = layout.cell(cell_index)
        for instance in cell.each_inst():
            copies = instance.na * instance.nb if instance.is_regular_array() else 1
            count[layout.cell(instance.cell_index).name] += count[cell.name] * copies
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--layers", help="KLayout layer properties that name the kit's layers")
    options = parser.parse_args()

    # Read the kit's layer names and both layouts
    properties = layer_properties_file(options.layers)
    names = layer_names(properties)
    say(f"{len(names)} layer names from {properties}")
    base = read(options.base)
    eco = read(options.eco)
    if base.dbu != eco.dbu:
        fail(f"database units differ: {base.dbu} and {eco.dbu} um")
    base_top = base.top_cells()[0].name
    eco_top = eco.top_cells()[0].name
    if base_top != eco_top:
        fail(f"top cells differ: {base_top} and {eco_top}")

    # Count each cell's shapes and placements on both sides
    base_flat, eco_flat = flat_counts(base), flat_counts(eco)
    base_placed, eco_placed = placements(base), placements(eco)
    only_base = Counter()
    only_eco = Counter()
    from_instances = [Counter(), Counter()]
    changed_cells = []
    new_cells = []

    # Compare every cell that both sides hold, the top among them. A cell on one
    # side alone is counted through the instances that place it.
    base_names = {cell.name for cell in base.each_cell()}
    eco_names = {cell.name for cell in eco.each_cell()}
    common = sorted(base_names & eco_names)
    say(f"comparing {len(common)} cells held by both, {len(base_names - eco_names)} in base only, "
        f"{len(eco_names - base_names)} in ECO only")
    for name in common:
        base_cell, eco_cell = base.cell(name), eco.cell(name)
        differs = False

        # Compare own shapes layer by layer
        base_shapes, eco_shapes = shape_keys(base, base_cell), shape_keys(eco, eco_cell)
        for key in set(base_shapes) | set(eco_shapes):
            removed = base_shapes.get(key, Counter()) - eco_shapes.get(key, Counter())
            added = eco_shapes.get(key, Counter()) - base_shapes.get(key, Counter())
            if removed or added:
                differs = True
                only_base[key] += sum(removed.values()) * base_placed[name]
                only_eco[key] += sum(added.values()) * eco_placed[name]

        # Compare instances by the layers of the cells they place
        base_instances, eco_instances = instance_keys(base, base_cell), instance_keys(eco, eco_cell)
        removed = base_instances - eco_instances
        added = eco_instances - base_instances
        for side, instances, flat, placed, total in ((0, removed, base_flat, base_placed, only_base),
                                                      (1, added, eco_flat, eco_placed, only_eco)):
            for (child, _, array), count in instances.items():
                copies = count * (array[2] * array[3] if array else 1) * placed[name]
                for key, size in flat[child].items():
                    total[key] += size * copies
                    from_instances[side][key] += size * copies
        if removed or added:
            differs = True
        if name == base_top:
            say(f"top cell {name}: {sum(sum(c.values()) for c in base_shapes.values())} shapes and "
                f"{sum(base_instances.values())} instances in base, {sum(removed.values())} instances "
                f"only in base, {sum(added.values())} only in ECO ({time.time() - START:.1f} s)")
        elif differs:
            changed_cells.append(name)

    # A cell new to the ECO is a mask change unless only the top places it and
    # it holds allowed layers alone, as a via cell of the router does
    for name in sorted(eco_names - base_names):
        layers = {names.get(key, ("unknown", ""))[0] for key in eco_flat[name]}
        parents = {eco.cell(index).name for index in eco.cell(name).each_parent_cell()}
        if parents <= {eco_top} and layers <= ALLOWED:
            new_cells.append(name)
        else:
            changed_cells.append(name)

    # Report each changed layer
    changed_layers = sorted(set(only_base) | set(only_eco))
    kit_names = []
    outside = []
    for key in changed_layers:
        kit_name, purpose = names.get(key, ("unknown", "unknown"))
        line = (f"{kit_name:<10} {key[0]:>3}/{key[1]:<3} {purpose:<9} base only {only_base[key]:>7}  "
                f"ECO only {only_eco[key]:>7}  (from instances {from_instances[0][key]} and {from_instances[1][key]})")
        say(line)
        if kit_name not in kit_names:
            kit_names.append(kit_name)
        if kit_name not in ALLOWED:
            outside.append(f"{kit_name} {key[0]}/{key[1]}")
    for name in new_cells:
        say(f"new cell {name}, placed by the top alone and on allowed layers alone")
    for name in changed_cells:
        say(f"changed cell {name}")
    say("changed layers: " + (" ".join(kit_names) if kit_names else "none"))

    # Decide
    elapsed = f"{time.time() - START:.1f} s"
    if outside or changed_cells:
        reasons = []
        if outside:
            reasons.append(f"{len(outside)} changed layers outside {' '.join(sorted(ALLOWED))} ({', '.join(outside[:6])})")
        if changed_cells:
            reasons.append(f"{len(changed_cells)} changed cells other than the top ({', '.join(changed_cells[:6])})")
        say(f"FAIL, {' and '.join(reasons)} ({elapsed})")
        sys.exit(1)
    say(f"pass, no layer outside {' '.join(sorted(ALLOWED))} and no cell but the top changed ({elapsed})")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the comparison stopped: {type(error).__name__}: {error}")
