#!/usr/bin/env python3
"""Write a level's pin plan from its pin rules and the ports of its RTL.

Usage: gen_pin_plan.py RULES RTL PLAN

RULES lists each edge's span, layers, pitch and bit direction and the pins in
order along the edge, RTL is the Verilog file that holds the level's module and
PLAN the file written. Every port of the module must appear exactly once.
"""

import math
import os
import re
import sys

EDGES = ("west", "south", "east", "north")
LOW_END = {"west": "south", "east": "south", "south": "west", "north": "west"}

# least space between pin shapes on one layer, Metal2 to Metal5 (kit rules
# M2.b to M5.b), in hundredths of a micron
MIN_SPACE = 21
HIGH_END = {"west": "north", "east": "north", "south": "east", "north": "east"}


def hundredths(text):
    value = round(float(text) * 100)
    if abs(value - float(text) * 100) > 1e-6:
        raise SystemExit("%s um is finer than 0.01 um" % text)
    return value


def microns(value):
    return "%d.%02d" % divmod(value, 100)


def read_ports(path, module):
    text = re.sub(r"//.*", "", open(path).read())
    header = re.search(r"\bmodule\s+%s\b.*?\((.*?)\);" % re.escape(module), text, re.S)
    if not header:
        raise SystemExit("%s: no module %s" % (path, module))
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", header.group(1)):
        direction, high, low, name = match.groups()
        bits = None if high is None else range(int(low), int(high) + 1)
        ports[name] = (direction, bits)
    return ports


def read_rules(path):
    rules = {"corner": 0, "mirror": False, "edges": []}
    edge = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key, values = words[0], words[1:]
        where = "%s:%d" % (path, number)
        if key == "module":
            rules["module"] = values[0]
        elif key == "title":
            rules["title"] = " ".join(values)
        elif key == "die":
            rules["die"] = [hundredths(v) for v in values]
        elif key == "tracks":
            rules["tracks"] = [hundredths(v) for v in values]
        elif key == "spacing":
            rules["spacing"] = int(values[0])
        elif key == "corner":
            rules["corner"] = hundredths(values[0])
        elif key == "mirror":
            rules["mirror"] = True
        elif key == "edge":
            if values[0] not in EDGES:
                raise SystemExit("%s: no edge %s" % (where, values[0]))
            edge = {"edge": values[0], "groups": [], "where": where}
            rules["edges"].append(edge)
        elif edge is None:
            raise SystemExit("%s: %s before the first edge" % (where, key))
        elif key == "layers":
            edge["layers"] = values
        elif key == "size":
            edge["size"] = [hundredths(v) for v in values]
        elif key == "span":
            edge["span"] = [hundredths(v) for v in values]
        elif key == "pitch":
            edge["pitch"] = values[0] if values[0] == "spread" else int(values[0])
        elif key == "bit0":
            if values[0] not in (LOW_END[edge["edge"]], HIGH_END[edge["edge"]]):
                raise SystemExit("%s: bit 0 cannot be at the %s end of the %s edge" % (where, values[0], edge["edge"]))
            edge["bit0"] = values[0]
        elif key == "free":
            edge["groups"].append({"free": int(values[0])})
        else:
            group = {"name": key, "layers": [], "where": where}
            rest = list(values)
            while rest:
                word = rest.pop(0)
                if word == "at":
                    group["at"] = hundredths(rest.pop(0))
                elif word == "size":
                    group["size"] = [hundredths(rest.pop(0)), hundredths(rest.pop(0))]
                else:
                    group["layers"].append(word)
            edge["groups"].append(group)
    return rules


def bit_names(name, bits, ascending):
    if bits is None:
        return [name]
    order = list(bits) if ascending else list(reversed(bits))
    return ["%s[%d]" % (name, bit) for bit in order]


def along(edge, group):
    """Return a pin's width along its edge, in hundredths of a micron."""
    size = group.get("size", edge["size"])
    return size[0] if edge["edge"] in ("south", "north") else size[1]


def lay_out(edge, ports, pitch, track, spacing):
    """Return (pin, layer, position, group) for one edge at a pitch in tracks, or None if it overflows."""
    low, high = edge["span"]
    ascending = edge["bit0"] == LOW_END[edge["edge"]]
    reach = spacing * track

    # keep fixed pins, and free their neighbours' tracks on their layer
    placed = []
    for group in edge["groups"]:
        if "at" in group:
            placed.append((group["name"], group["layers"][0], group["at"], group))

    # A fixed pin wider than the edge's pins frees its neighbours' tracks until the
    # metal between them meets the kit's spacing.
    def blocked(layer, position):
        for _, other, at, group in placed:
            if layer != other:
                continue
            if abs(position - at) < reach:
                return True
            if abs(position - at) - (along(edge, group) + along(edge, {})) / 2 < MIN_SPACE:
                return True
        return False

    # fill the positions from the low end, group by group
    slot = 0
    for group in edge["groups"]:
        if "free" in group:
            slot += group["free"]
            continue
        if "at" in group:
            continue
        layers = group["layers"] or edge["layers"]
        names = bit_names(group["name"], ports[group["name"]][1], ascending)
        while names:
            position = low + slot * pitch * track
            if position > high:
                return None
            # skip a place where any of the group's layers is taken, so that bit pairs keep their layers
            if not any(blocked(layer, position) for layer in layers):
                for layer in layers[:len(names)]:
                    placed.append((names.pop(0), layer, position, group))
            slot += 1
    return placed


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__.strip())
    rules_path, rtl_path, plan_path = sys.argv[1:]
    rules = read_rules(rules_path)
    ports = read_ports(rtl_path, rules["module"])
    width, height = rules["die"]
    vertical_track, horizontal_track = rules["tracks"]
    spacing = rules["spacing"]

    # match the rules to the ports
    named = [group["name"] for edge in rules["edges"] for group in edge["groups"] if "name" in group]
    faults = ["%s has no rule" % name for name in ports if name not in named]
    faults += ["%s is no port of %s" % (name, rules["module"]) for name in named if name not in ports]
    faults += ["%s has two rules" % name for name in sorted(set(named)) if named.count(name) > 1]
    if faults:
        raise SystemExit("%s: %s" % (rules_path, ", ".join(faults)))

    rows = []
    notes = []
    for edge in rules["edges"]:
        side = edge["edge"]
        along_x = side in ("south", "north")
        track = vertical_track if along_x else horizontal_track
        low, high = edge["span"]

        # take the widest pitch that still fits the span
        if edge["pitch"] == "spread":
            placed = None
            pitch = (high - low) // track + 1
            while placed is None and pitch > spacing:
                pitch -= 1
                placed = lay_out(edge, ports, pitch, track, spacing)
        else:
            pitch = edge["pitch"]
            placed = lay_out(edge, ports, pitch, track, spacing)
        if placed is None:
            raise SystemExit("%s: the %s edge's pins do not fit %s to %s um" % (edge["where"], side, microns(low), microns(high)))
        notes.append("# %s edge: bit 0 of each bus at the %s end, pins %s um apart on %s" % (
            side, edge["bit0"], microns(pitch * track), ", ".join(edge["layers"])))

        # hold each pin to the tracks, the corners and the mirrored copies
        extent = width if along_x else height
        for name, layer, position, group in placed:
            size = group.get("size", edge["size"])
            depth = size[1] if along_x else size[0]
            if position % track or (rules["mirror"] and (extent - position) % track):
                raise SystemExit("%s: %s at %s um is off the tracks" % (group["where"], name, microns(position)))
            if position < rules["corner"] or extent - position < rules["corner"]:
                raise SystemExit("%s: %s at %s um is too near a corner" % (group["where"], name, microns(position)))
            if depth % 2:
                raise SystemExit("%s: %s has no centre on the 0.01 um grid" % (group["where"], name))
            inset = {"west": depth // 2, "east": width - depth // 2,
                     "south": depth // 2, "north": height - depth // 2}[side]
            x, y = (position, inset) if along_x else (inset, position)
            direction = ports[re.sub(r"\[\d+\]$", "", name)][0]
            rows.append((EDGES.index(side), position, layer, name, direction, side, x, y, size))

    # check the spacing on each edge and layer
    rows.sort()
    for side in EDGES:
        track = vertical_track if side in ("south", "north") else horizontal_track
        for layer in sorted(set(row[2] for row in rows)):
            run = [row for row in rows if row[5] == side and row[2] == layer]
            for first, second in zip(run, run[1:]):
                if second[1] - first[1] < spacing * track:
                    raise SystemExit("%s and %s are closer than %d tracks" % (first[3], second[3], spacing))
                widths = [row[8][0] if side in ("south", "north") else row[8][1] for row in (first, second)]
                if second[1] - first[1] - sum(widths) / 2 < MIN_SPACE:
                    raise SystemExit("%s and %s on %s are closer than the kit's %s um spacing" % (
                        first[3], second[3], layer, microns(MIN_SPACE)))

    lines = [
        "# " + rules["title"],
        "# Generated by scripts/gen_pin_plan.py from %s and the ports of %s in %s." % (
            os.path.relpath(rules_path), rules["module"], os.path.relpath(rtl_path)),
        "# Change the rules and generate the plan again rather than editing it.",
        "# Positions are pin centres in um from the die's lower left corner.",
    ] + notes + [
        "",
        "\t".join(("pin", "direction", "edge", "layer", "x", "y", "width", "height")),
    ]
    edge = None
    for _, _, layer, name, direction, side, x, y, size in rows:
        if side != edge:
            edge = side
            lines += ["", "# %s edge" % edge]
        lines.append("\t".join((name, direction, side, layer, microns(x), microns(y), microns(size[0]), microns(size[1]))))

    with open(plan_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("gen_pin_plan: wrote %d pins to %s" % (len(rows), plan_path))


if __name__ == "__main__":
    main()
