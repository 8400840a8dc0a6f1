#!/usr/bin/env python3
"""ECO 2 wire edits in DEF text.

trim PATCHED.def PINS.tsv OUT.def
    Removes, from each net that keeps its wire, the Metal1-to-Metal2 vias that
    land on a pin that the net lost, and then every wire and via that leads
    nowhere once they are gone. No held layer may lose a shape.
lower TRIMMED.def NETS.tsv HELD_LAYERS OUT.def
    Removes from each net that keeps its wire the wires and vias on the held
    layers, which the router's session gets as fixed wire instead.
splice TRIMMED.def NETS.tsv ROUTED.def PASS OUT.def
    Takes the routes of the touched nets of one pass (kept or again) from the
    router's DEF. The router's session checked that a net that kept its wire
    has the same shapes on the held layers as before.
"""

import re
import sys


def read_nets(text):
    """Return the NETS section's start and end offsets and its entries by name."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for match in re.finditer(r"\n    - (\S+) .*?;(?=\n)", text[start:end], re.S):
        entries[match.group(1)] = (start + match.start() + 1, start + match.end())
    return start, end, entries


def statements(entry):
    """Split a net entry into its head and its routing statements."""
    body = entry.rstrip().rstrip(";").rstrip()
    parts = re.split(r"\n\s+(?=\+ ROUTED |NEW )", body)
    return parts[0], [part.strip() for part in parts[1:]]


def join(head, routes):
    lines = [head]
    for index, route in enumerate(routes):
        route = re.sub(r"^(\+ ROUTED|NEW) ", "", route)
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + route)
    return "\n".join(lines) + " ;"


def unescape(name):
    return name.replace("\\", "")


def route_parts(route):
    """Return a statement's kind, layer and geometry."""
    wire = re.match(r"(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)$", route)
    if wire:
        x1, y1 = int(wire.group(2)), int(wire.group(3))
        x2 = x1 if wire.group(4) == "*" else int(wire.group(4))
        y2 = y1 if wire.group(5) == "*" else int(wire.group(5))
        return "wire", wire.group(1), (x1, y1, x2, y2)
    via = re.match(r"(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) (Via\S+|TopVia\S+)$", route)
    if via:
        return "via", via.group(1), (int(via.group(2)), int(via.group(3)), via.group(4))
    patch = re.match(r"(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$", route)
    if patch:
        x, y = int(patch.group(2)), int(patch.group(3))
        return "patch", patch.group(1), (x + int(patch.group(4)), y + int(patch.group(5)), x + int(patch.group(6)), y + int(patch.group(7)), x, y)
    raise SystemExit(f"unreadable route statement: {route!r}")


LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def terminals(part):
    """Points and layers at which a statement must meet the rest of its net."""
    kind, layer, geometry = part
    if kind == "wire":
        x1, y1, x2, y2 = geometry
        return [(layer, x1, y1), (layer, x2, y2)]
    if kind == "via":
        x, y, _ = geometry
        return [(layer, x, y), (LAYERS[LAYERS.index(layer) + 1], x, y)]
    return []


def touches(part, layer, x, y):
    kind, own, geometry = part
    if kind == "wire":
        x1, y1, x2, y2 = geometry
        return own == layer and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)
    if kind == "via":
        vx, vy, _ = geometry
        return (vx, vy) == (x, y) and layer in (own, LAYERS[LAYERS.index(own) + 1])
    x1, y1, x2, y2 = geometry[:4]
    return own == layer and x1 <= x <= x2 and y1 <= y <= y2


def trim(patched, pins_file, out):
    text = open(patched).read()
    lost = {}
    kept_pins = {}
    for line in open(pins_file):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 4:
            raise SystemExit(f"trim: unreadable line in {pins_file}: {line!r}")
        net, kind, pin, box = fields
        if kind == "lost":
            lost.setdefault(unescape(net), []).append((pin, [int(value) for value in box.split()]))
        elif kind == "pin":
            kept_pins.setdefault(unescape(net), []).append([int(value) for value in box.split()])
    _, _, entries = read_nets(text)
    by_name = {unescape(name): name for name in entries}
    edits = []
    for net, boxes in sorted(lost.items()):
        if net not in by_name:
            raise SystemExit(f"trim: net {net} is not in {patched}")
        begin, end = entries[by_name[net]]
        head, routes = statements(text[begin:end])
        parts = [route_parts(route) for route in routes]
        alive = [True] * len(routes)

        # Take the vias off the lost pins.
        for index, part in enumerate(parts):
            if part[0] == "via" and part[1] == "Metal1":
                x, y, _ = part[2]
                for pin, (x1, y1, x2, y2) in boxes:
                    if x1 <= x <= x2 and y1 <= y <= y2:
                        alive[index] = False
                        print(f"trim: {net}: removed {routes[index]} on the lost pin {pin}")

        # Then prune, round by round, every wire and via that leads nowhere:
        # an end that meets no other statement of the net and no pin left.
        def met(index, layer, x, y):
            if layer == "Metal1" and any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in kept_pins.get(net, [])):
                return True
            return any(alive[other] and other != index and touches(parts[other], layer, x, y) for other in range(len(parts)))

        changed = True
        while changed:
            changed = False
            for index, part in enumerate(parts):
                if not alive[index] or part[0] == "patch":
                    continue
                if all(met(index, *terminal) for terminal in terminals(part)):
                    continue
                if part[1] in HELD or (part[0] == "via" and part[2][2].startswith(("Via4", "TopVia"))):
                    raise SystemExit(f"trim: net {net}: {routes[index]} would be pruned, but it is on a held layer")
                alive[index] = False
                changed = True
                print(f"trim: {net}: pruned {routes[index]}")
        for index, part in enumerate(parts):
            if alive[index] and part[0] == "patch":
                x1, y1, x2, y2, origin_x, origin_y = part[2]
                points = [(x, y) for x in (x1, x2, (x1 + x2) // 2, origin_x) for y in (y1, y2, (y1 + y2) // 2, origin_y)]
                if not any(alive[other] and parts[other][0] != "patch"
                           and any(touches(parts[other], part[1], x, y) for x, y in points)
                           for other in range(len(parts))):
                    if part[1] in HELD:
                        raise SystemExit(f"trim: net {net}: patch {routes[index]} left alone on a held layer")
                    alive[index] = False
                    print(f"trim: {net}: pruned {routes[index]}")
        kept = [route for index, route in enumerate(routes) if alive[index]]
        edits.append((begin, end, join(head, kept)))
    for begin, end, entry in sorted(edits, reverse=True):
        text = text[:begin] + entry + text[end:]
    open(out, "w").write(text)
    print(f"trim: {len(edits)} nets trimmed, wrote {out}")


def read_table(nets_file):
    nets = {}
    with open(nets_file) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"unreadable line in {nets_file}: {line!r}")
            nets[unescape(fields[0])] = fields[4]
    return nets


def on_layers(route, layers):
    """Whether a routing statement draws on one of the layers."""
    match = re.match(r"(?:\+ ROUTED|NEW) (\S+) .*?(\S+)$", route)
    if not match:
        raise SystemExit(f"unreadable route statement: {route!r}")
    layer, last = match.group(1), match.group(2)
    if layer in layers:
        return True
    return bool(re.match(r"(Via4|TopVia1|TopVia2)", last)) and any(name in layers for name in ("Via4", "TopVia1", "TopVia2"))


def lower(trimmed, nets_file, held_layers, out):
    text = open(trimmed).read()
    layers = held_layers.split()
    nets = read_table(nets_file)
    _, _, entries = read_nets(text)
    by_name = {unescape(name): name for name in entries}
    edits = []
    for net, route in sorted(nets.items()):
        if route != "kept":
            continue
        begin, end = entries[by_name[net]]
        head, routes = statements(text[begin:end])
        low = [statement for statement in routes if not on_layers(statement, layers)]
        print(f"lower: {net}: {len(routes) - len(low)} of {len(routes)} statements on held layers taken out")
        edits.append((begin, end, join(head, low)))
    for begin, end, entry in sorted(edits, reverse=True):
        text = text[:begin] + entry + text[end:]
    open(out, "w").write(text)
    print(f"lower: wrote {out}")


def splice(trimmed, nets_file, routed, pass_name, out):
    text = open(trimmed).read()
    routed_text = open(routed).read()
    nets = read_table(nets_file)
    _, _, entries = read_nets(text)
    _, _, routed_entries = read_nets(routed_text)
    by_name = {unescape(name): name for name in entries}
    routed_by_name = {unescape(name): name for name in routed_entries}
    edits = []
    for net, route in sorted(nets.items()):
        if (route == "kept") != (pass_name == "kept"):
            continue
        if net not in by_name:
            raise SystemExit(f"splice: net {net} is missing from {trimmed}")
        if net not in routed_by_name:
            if route != "kept":
                raise SystemExit(f"splice: net {net} is missing from {routed}")
            print(f"splice: {net}: kept wire, no branch")
            continue
        begin, end = entries[by_name[net]]
        new_begin, new_end = routed_entries[routed_by_name[net]]
        new_head, new_routes = statements(routed_text[new_begin:new_end])
        head, routes = statements(text[begin:end])
        if not new_routes:
            if route == "kept":
                print(f"splice: {net}: kept wire, no branch")
                continue
            if head.count(" ( ") > 1:
                raise SystemExit(f"splice: net {net} has no route")
            print(f"splice: {net}: one pin left, no wire")
            edits.append((begin, end, join(head, [])))
            continue
        if route == "kept":
            held = sum(on_layers(statement, HELD) for statement in new_routes)
            entry = join(head, new_routes)
            print(f"splice: {net}: kept, {len(new_routes)} statements from the router, {held} of them on held layers")
        else:
            entry = join(head, new_routes)
            print(f"splice: {net}: {route}, {len(new_routes)} statements")
        edits.append((begin, end, entry))
    for begin, end, entry in sorted(edits, reverse=True):
        text = text[:begin] + entry + text[end:]
    open(out, "w").write(text)
    print(f"splice: {len(edits)} nets spliced, wrote {out}")


HELD = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "trim":
        trim(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "lower":
        lower(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
