#!/usr/bin/env python3
# Net wiring comparison by layer

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

WIRING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def fail(message):
    print(f"net_layer_diff: FAILED, {message}", flush=True)
    sys.exit(1)


# Read the layer order and the layers of each via from the technology LEF
def read_lef(path):
    layers = {}
    vias = {}
    layer = None
    via = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
            layers[layer] = None
        elif words[0] == "TYPE" and layer is not None and layers[layer] is None:
            layers[layer] = words[1].rstrip(";")
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif words[0] == "LAYER" and via is not None:
            vias[via].append(words[1].rstrip(";"))
        elif words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
    if not layers or not vias:
        fail(f"{path} has no layers or no vias, not a technology LEF")
    return layers, vias


# Split a DEF into its generated vias, special nets and nets, one statement a net
def read_def(path):
    vias = {}
    special = []
    nets = {}
    section = None
    statement = []
    start = 0
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "SPECIALNETS", "NETS"):
                    section = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement:
                    raise DefError(f"{path} line {start}: statement not closed before END {section}")
                section = None
                continue
            if not statement:
                if words[0] != "-":
                    raise DefError(f"{path} line {number}: expected '- name' in {section}, found {words[0]}")
                start = number
            statement.append(line)
            if words[-1] == ";":
                text = "".join(statement)
                statement = []
                if section == "VIAS":
                    vias[text.split(None, 2)[1]] = via_layers(text)
                elif section == "SPECIALNETS":
                    special.append((start, text))
                else:
                    nets[text.split(None, 2)[1]] = (start, text)
    if section is not None:
        raise DefError(f"{path}: section {section} not closed")
    if not ended or not nets:
        raise DefError(f"{path}: no NETS section or no END DESIGN, not a whole DEF")
    return vias, special, nets


# Layers of a via from the DEF's VIAS section, by its LAYERS or its RECTs
def via_layers(text):
    words = text.split()
    if "LAYERS" in words:
        at = words.index("LAYERS")
        return words[at + 1:at + 4]
    layers = []
    for at, word in enumerate(words):
        if word in ("RECT", "POLYGON") and words[at + 1] not in layers:
            layers.append(words[at + 1])
    return layers


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = set()
        self.wires = defaultdict(Counter)
        self.vias = defaultdict(Counter)


# Parse one net statement into its pins and, by layer, its wires and vias
def parse_net(path, start, text, via_table, layer_types, special=False):
    words = text.split()
    net = Net(words[1])
    at = 2

    def error(message):
        raise DefError(f"{path} line {start}, net {net.name}: {message}")

    def need(count):
        if at + count > len(words):
            error("statement cut short")

    while at < len(words) and words[at] == "(":
        try:
            close = words.index(")", at)
        except ValueError:
            error("connection not closed")
        net.pins.add(" ".join(words[at + 1:close]))
        at = close + 1

    while at < len(words) and words[at] != ";":
        if words[at] != "+":
            error(f"expected '+', found {words[at]}")
        need(2)
        keyword = words[at + 1]
        at += 2
        if keyword in WIRING_STATUS or keyword == "SHIELD":
            if keyword == "SHIELD":
                at += 1
            at = parse_wiring(words, at, net, via_table, layer_types, special, error)
        elif keyword == "RECT" and special:
            need(9)
            layer = words[at]
            box = tuple(int(words[at + index]) for index in (2, 3, 6, 7))
            net.wires[layer][("rect",) + box] += 1
            at += 9
        elif keyword == "POLYGON" and special:
            layer = words[at]
            at += 1
            points = []
            while at < len(words) and words[at] == "(":
                points.append((words[at + 1], words[at + 2]))
                at += 4
            net.wires[layer][("polygon",) + tuple(points)] += 1
        else:
            while at < len(words) and words[at] not in ("+", ";"):
                at += 1
    return net


# Parse the paths of one wiring statement, from the first layer name on
def parse_wiring(words, at, net, via_table, layer_types, special, error):
    layer = None
    width = 0
    point = None
    while at < len(words):
        word = words[at]
        if word == ";" or (word == "+" and not (special and point is None)):
            return at
        if layer is None or word == "NEW":
            at += word == "NEW"
            layer = words[at]
            if layer not in layer_types:
                error(f"unknown layer {layer}")
            at += 1
            point = None
            if special:
                width = int(words[at])
                at += 1
            continue
        if word == "+":
            # + SHAPE, + STYLE or + MASK of a special path, before its first point
            at += 3
        elif word == "TAPER":
            at += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
        elif word in ("(", "VIRTUAL"):
            at += word == "VIRTUAL"
            close = words.index(")", at)
            if close - at not in (3, 4):
                error(f"bad point {' '.join(words[at:close + 1])}")
            x, y = words[at + 1], words[at + 2]
            extension = words[at + 3] if close - at == 4 else None
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            new_point = (x, y, extension)
            if point is not None and word == "(":
                ends = tuple(sorted((point, new_point), key=lambda end: end[:2]))
                net.wires[layer][("wire", width) + ends] += 1
            point = new_point
            at = close + 1
        elif word == "RECT":
            if point is None:
                error("RECT before a point")
            box = [int(words[at + index]) for index in (2, 3, 4, 5)]
            net.wires[layer][("rect", point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3])] += 1
            at += 7
        else:
            if point is None:
                error(f"via {word} before a point")
            if word not in via_table:
                error(f"unknown via or keyword {word}")
            at += 1
            orient = "N"
            if at < len(words) and words[at] in ORIENTS:
                orient = words[at]
                at += 1
            repeat = ()
            if at < len(words) and words[at] == "DO":
                repeat = tuple(words[at + 1:at + 7])
                at += 7
            key = ("via", word, point[0], point[1], orient) + repeat
            for via_layer in via_table[word]:
                net.vias[via_layer][key] += 1

            # Later points of the path lie on the via's other metal
            metals = [name for name in via_table[word] if layer_types.get(name) == "ROUTING"]
            if len(metals) == 2 and layer in metals:
                layer = metals[1] if layer == metals[0] else metals[0]
    return at


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layer order and the vias")
    parser.add_argument("--report", help="full list of the nets whose wiring differs, by layer")
    parser.add_argument("--change-nets", help="file with the change's own nets, one a line, beside those whose pins differ")
    parser.add_argument("--held", action="store_true", help="fail where a net outside the change's own is wired anew")
    args = parser.parse_args()

    for path in (args.before, args.after, args.lef):
        if not Path(path).is_file():
            fail(f"no {path}")
    layer_types, lef_vias = read_lef(args.lef)
    listed = set()
    if args.change_nets:
        if not Path(args.change_nets).is_file():
            fail(f"no {args.change_nets}")
        listed = {line.strip() for line in Path(args.change_nets).read_text().splitlines() if line.strip()}

    designs = []
    for path in (args.before, args.after):
        try:
            vias, special, nets = read_def(path)
        except (DefError, UnicodeDecodeError) as problem:
            fail(str(problem))
        except OSError as problem:
            fail(f"can't read {path}: {problem}")
        via_table = dict(lef_vias)
        via_table.update(vias)
        designs.append((path, via_table, special, nets))
        print(f"net_layer_diff: read {path}, {len(nets)} nets, {len(special)} special nets, {len(vias)} vias", flush=True)

    # Compare every net, parsing only those whose statements differ
    changes = defaultdict(dict)
    own = set()
    pin_changes = {}
    names = sorted(set(designs[0][3]) | set(designs[1][3]))
    for name in names:
        statements = [design[3].get(name) for design in designs]
        if statements[0] is not None and statements[1] is not None and statements[0][1] == statements[1][1]:
            if name in listed:
                own.add(name)
            continue
        parsed = []
        for (path, via_table, _, _), statement in zip(designs, statements):
            if statement is None:
                parsed.append(Net(name))
                continue
            try:
                parsed.append(parse_net(path, statement[0], statement[1], via_table, layer_types))
            except DefError as problem:
                fail(str(problem))
            except (ValueError, IndexError) as problem:
                fail(f"{path} line {statement[0]}, net {name}: {problem}")
        before, after = parsed
        if before.pins != after.pins or None in statements or name in listed:
            own.add(name)
            pin_changes[name] = (sorted(before.pins - after.pins), sorted(after.pins - before.pins), None in statements)
        for layer in set(before.wires) | set(after.wires) | set(before.vias) | set(after.vias):
            counts = []
            for kind in ("wires", "vias"):
                old = getattr(before, kind)[layer]
                new = getattr(after, kind)[layer]
                counts += [sum((old - new).values()), sum((new - old).values())]
            if any(counts):
                changes[layer][name] = counts
    print(f"net_layer_diff: compared {len(names)} nets, {len(own)} of the change's own", flush=True)

    # Count the special nets' shapes by layer
    special_counts = []
    for path, via_table, special, _ in designs:
        shapes = defaultdict(Counter)
        for start, text in special:
            try:
                net = parse_net(path, start, text, via_table, layer_types, special=True)
            except DefError as problem:
                fail(str(problem))
            except (ValueError, IndexError) as problem:
                fail(f"{path} line {start}: {problem}")
            for layer, counter in list(net.wires.items()) + list(net.vias.items()):
                shapes[layer] += Counter({(net.name,) + key: count for key, count in counter.items()})
        special_counts.append(shapes)

    # Summary by layer
    layers = [layer for layer in layer_types if layer in changes]
    header = f"{'Layer':6s} {'Own':>5s} {'Other':>6s} {'Wires gone':>11s} {'Wires new':>10s} {'Vias gone':>10s} {'Vias new':>9s}"
    rows = []
    for layer in layers:
        entries = changes[layer]
        own_count = sum(1 for name in entries if name in own)
        totals = [sum(counts[index] for counts in entries.values()) for index in range(4)]
        rows.append(f"{layer:6s} {own_count:5d} {len(entries) - own_count:6d} {totals[0]:11d} {totals[1]:10d} {totals[2]:10d} {totals[3]:9d}")
    others = sorted({name for entries in changes.values() for name in entries} - own)
    print(header)
    for row in rows:
        print(row)
    print(f"net_layer_diff: {len(layers)} layers differ ({', '.join(layers) or 'none'}), "
          f"{len(own)} nets of the change's own, {len(others)} other nets wired anew", flush=True)

    special_rows = []
    for layer in layer_types:
        before, after = (counts.get(layer, Counter()) for counts in special_counts)
        if before or after:
            special_rows.append(f"{layer:6s} {sum(before.values()):10d} {sum(after.values()):10d} "
                                f"{sum((before - after).values()):7d} {sum((after - before).values()):6d}")
    special_changed = any(counts.get(layer) != special_counts[0].get(layer) for counts in special_counts[1:]
                          for layer in layer_types)
    print(f"net_layer_diff: special nets' shapes {'differ' if special_changed else 'equal'}, "
          f"{sum(sum(counter.values()) for counter in special_counts[0].values())} before and "
          f"{sum(sum(counter.values()) for counter in special_counts[1].values())} after", flush=True)

    if args.report:
        lines = ["Net wiring that differs by layer (generated by checks/net_layer_diff.py)",
                 f"before {args.before}", f"after  {args.after}",
                 "A via counts on its cut layer and on both metal layers that it joins.", "", header] + rows
        lines += ["", f"{len(layers)} layers differ, {len(own)} nets of the change's own, {len(others)} other nets wired anew"]
        lines += ["", "Nets of the change's own (pins gone, pins new)"]
        for name in sorted(own):
            gone, new_pins, one_side = pin_changes.get(name, ([], [], False))
            note = " (in one layout only)" if one_side else ""
            lines.append(f"  {name}{note}: gone {', '.join(gone) or '-'}; new {', '.join(new_pins) or '-'}")
        for layer in layers:
            lines += ["", f"{layer}: net, own or other, wires gone, wires new, vias gone, vias new"]
            for name in sorted(changes[layer], key=lambda item: (item not in own, item)):
                counts = changes[layer][name]
                lines.append(f"  {name:60s} {'own' if name in own else 'other':5s} "
                             + " ".join(f"{count:5d}" for count in counts))
        lines += ["", "Special nets' shapes by layer: before, after, gone, new"] + special_rows
        Path(args.report).write_text("\n".join(lines) + "\n")
        print(f"net_layer_diff: wrote {args.report}", flush=True)

    if args.held:
        if others or special_changed:
            fail(f"{len(others)} nets outside the change's own are wired anew"
                 + (", and the special nets differ" if special_changed else "") + f": {', '.join(others[:10])}")
        print("net_layer_diff: PASSED, only the change's own nets are wired anew", flush=True)


if __name__ == "__main__":
    main()
