#!/usr/bin/env python3
# Pin match of a taller derivative

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}
STATEMENT_STARTS = {"END", "PIN", "PORT", "MACRO", "OBS", "SIZE", "ORIGIN", "DIRECTION", "USE",
                    "RECT", "POLYGON", "VIA"}
SHOWN_FAULTS = 10


class AbstractError(Exception):
    pass


# Split LEF text into words, with quoted strings whole and every semicolon a word of its own
def lef_words(text):
    words = []
    for line in text.splitlines():
        for match in re.finditer(r'"[^"]*"|;|[^\s;"]+', line):
            word = match.group(0)
            if word.startswith("#"):
                break
            words.append(word)
    return words


def number(word, where):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise AbstractError(f"{where}: {word} is not a number") from None


# Return the words of one statement and the index after its semicolon
def statement(words, index, where):
    start = index
    while index < len(words) and words[index] != ";":
        if index > start and words[index] in STATEMENT_STARTS:
            raise AbstractError(f"{where}: {' '.join(words[start:index])} has no semicolon")
        index += 1
    if index == len(words):
        raise AbstractError(f"{where}: the file ends inside {' '.join(words[start:start + 4])}")
    return words[start:index], index + 1


# Read the shapes of one PORT, up to its END
def read_port(words, index, where, shapes):
    layer = None
    while index < len(words):
        keyword = words[index]
        if keyword == "END":
            return index + 1
        if keyword in {"PIN", "PORT", "MACRO"}:
            break
        fields, index = statement(words, index, where)
        if keyword == "LAYER":
            if len(fields) < 2:
                raise AbstractError(f"{where}: LAYER without a name")
            layer = fields[1]
        elif keyword == "RECT":
            values = fields[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4:
                raise AbstractError(f"{where}: RECT {' '.join(fields[1:])} is not a rectangle of four numbers")
            if layer is None:
                raise AbstractError(f"{where}: RECT before any LAYER")
            x0, y0, x1, y1 = (number(value, where) for value in values)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in {"POLYGON", "VIA"}:
            raise AbstractError(f"{where}: a {keyword} shape, which this check can't compare")
    raise AbstractError(f"{where}: PORT has no END")


# Read one PIN, up to END and its name
def read_pin(words, index, name, path):
    where = f"{path}: pin {name}"
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while index < len(words):
        keyword = words[index]
        if keyword == "END":
            if index + 1 < len(words) and words[index + 1] == name:
                if not pin["shapes"]:
                    raise AbstractError(f"{where} has no shape")
                return pin, index + 2
            raise AbstractError(f"{where} is closed by END {words[index + 1] if index + 1 < len(words) else ''}")
        if keyword in {"PIN", "MACRO", "OBS"}:
            break
        if keyword == "PORT":
            index = read_port(words, index + 1, where, pin["shapes"])
            continue
        fields, index = statement(words, index, where)
        if keyword in {"DIRECTION", "USE"} and len(fields) > 1:
            pin[keyword.lower()] = fields[1]
    raise AbstractError(f"{where} has no END {name}")


# Read the only macro of an abstract: its name, size and pins
def read_abstract(path):
    try:
        words = lef_words(Path(path).read_text())
    except (OSError, UnicodeDecodeError) as error:
        raise AbstractError(f"can't read {path}: {error}") from None

    starts = [index for index, word in enumerate(words) if word == "MACRO"]
    if not starts:
        raise AbstractError(f"{path} has no MACRO")
    if len(starts) > 1:
        raise AbstractError(f"{path} holds {len(starts)} macros, not one")
    if starts[0] + 1 == len(words):
        raise AbstractError(f"{path}: MACRO without a name")

    macro = words[starts[0] + 1]
    where = f"{path}: macro {macro}"
    size = None
    pins = {}
    index = starts[0] + 2
    while True:
        if index >= len(words):
            raise AbstractError(f"{where} has no END {macro}")
        keyword = words[index]
        if keyword == "END":
            if index + 1 < len(words) and words[index + 1] == macro:
                break
            raise AbstractError(f"{where}: stray END {words[index + 1] if index + 1 < len(words) else ''}")
        if keyword == "PIN":
            if index + 1 == len(words):
                raise AbstractError(f"{where}: PIN without a name")
            name = words[index + 1]
            if name in pins:
                raise AbstractError(f"{where}: pin {name} is defined twice")
            pins[name], index = read_pin(words, index + 2, name, path)
            continue
        if keyword == "OBS":
            while index < len(words) and words[index] != "END":
                index += 1
            index += 1
            continue
        fields, index = statement(words, index, where)
        if keyword == "SIZE":
            if len(fields) != 4 or fields[2] != "BY":
                raise AbstractError(f"{where}: SIZE {' '.join(fields[1:])} is not width BY height")
            size = (number(fields[1], where), number(fields[3], where))
        elif keyword == "ORIGIN" and any(number(value, where) != 0 for value in fields[1:3]):
            # Pin edges are found against 0 and SIZE, which an offset origin would break
            raise AbstractError(f"{where}: ORIGIN {' '.join(fields[1:3])} is not 0 0")

    if size is None:
        raise AbstractError(f"{where} has no SIZE")
    if not pins:
        raise AbstractError(f"{where} has no pins")
    return macro, size, pins


# Name the die edges that a pin's shapes touch
def pin_edges(shapes, size):
    width, height = size
    edges = []
    if max(shape[4] for shape in shapes) == height:
        edges.append("north")
    if min(shape[2] for shape in shapes) == 0:
        edges.append("south")
    if max(shape[3] for shape in shapes) == width:
        edges.append("east")
    if min(shape[1] for shape in shapes) == 0:
        edges.append("west")
    return edges


def outside(shapes, size):
    return [shape for shape in shapes
            if shape[1] < 0 or shape[2] < 0 or shape[3] > size[0] or shape[4] > size[1]]


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def span(shape):
    return f"{shape[0]} x {shape[1]} to {shape[3]}, y {shape[2]} to {shape[4]}"


# List what differs between a reference pin and its derivative, with the reference lifted by lift
def signal_faults(reference, derivative, reference_edge, derivative_edges, lift):
    faults = []
    if derivative_edges != [reference_edge]:
        faults.append(f"edge {reference_edge} against {' and '.join(derivative_edges) or 'none'}")
    if reference["direction"] != derivative["direction"]:
        faults.append(f"direction {reference['direction']} against {derivative['direction']}")

    reference_shapes = sorted(reference["shapes"])
    derivative_shapes = sorted(derivative["shapes"])
    reference_layers = sorted(shape[0] for shape in reference_shapes)
    derivative_layers = sorted(shape[0] for shape in derivative_shapes)
    if reference_layers != derivative_layers:
        faults.append(f"layer {' '.join(reference_layers)} against {' '.join(derivative_layers)}")
    if len(reference_shapes) != len(derivative_shapes):
        faults.append(f"{len(reference_shapes)} shapes against {len(derivative_shapes)}")
        return faults

    # pair the shapes in sorted order
    for old, new in zip(reference_shapes, derivative_shapes):
        if new[3] - new[1] != old[3] - old[1]:
            faults.append(f"width {old[3] - old[1]} against {new[3] - new[1]}")
        if (new[1], new[3]) != (old[1], old[3]):
            faults.append(f"x {old[1]} to {old[3]} against {new[1]} to {new[3]}")
        expected = (old[2] + lift, old[4] + lift)
        if (new[2], new[4]) != expected:
            faults.append(f"y {new[2]} to {new[4]} where {expected[0]} to {expected[1]} is due")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hold a taller derivative's abstract to the reference's pins")
    parser.add_argument("reference", help="reference abstract (LEF)")
    parser.add_argument("derivative", help="derivative abstract (LEF)")
    parser.add_argument("--report", help="file for the full list of differences")
    arguments = parser.parse_args()

    lines = ["Pin match (generated by checks/pin_match.py)",
             f"reference  {arguments.reference}", f"derivative {arguments.derivative}", ""]

    def say(text):
        print(f"pin_match: {text}", flush=True)
        lines.append(text)

    def finish(verdict):
        say(verdict)
        if arguments.report:
            try:
                Path(arguments.report).write_text("\n".join(lines) + "\n")
            except OSError as error:
                print(f"pin_match: FAILED, can't write {arguments.report}: {error}", flush=True)
                sys.exit(1)
        sys.exit(0 if verdict.startswith("PASSED") else 1)

    # read both abstracts
    abstracts = []
    for role, path in (("reference", arguments.reference), ("derivative", arguments.derivative)):
        try:
            macro, size, pins = read_abstract(path)
        except AbstractError as error:
            finish(f"FAILED, {error}")
        supply_count = sum(pin["use"] in SUPPLY_USES for pin in pins.values())
        say(f"{role} {path}: macro {macro}, {size[0]} x {size[1]} um, "
            f"{len(pins) - supply_count} signal and {supply_count} supply pins")
        abstracts.append((size, pins))
    (reference_size, reference_pins), (derivative_size, derivative_pins) = abstracts

    # compare the outlines
    faults = []
    lift = derivative_size[1] - reference_size[1]
    say(f"height {reference_size[1]} to {derivative_size[1]} um, north lift {lift:+} um")
    if derivative_size[0] != reference_size[0]:
        faults.append(("outline", f"width {reference_size[0]} against {derivative_size[0]} um"))

    # match the names and uses
    for name in sorted(set(reference_pins) - set(derivative_pins)):
        faults.append((name, "missing from the derivative"))
    for name in sorted(set(derivative_pins) - set(reference_pins)):
        faults.append((name, "not in the reference"))
    common = sorted(set(reference_pins) & set(derivative_pins))
    signal_names = []
    supply_names = []
    for name in common:
        uses = (reference_pins[name]["use"], derivative_pins[name]["use"])
        if (uses[0] in SUPPLY_USES) != (uses[1] in SUPPLY_USES):
            faults.append((name, f"use {uses[0]} against {uses[1]}"))
        elif uses[0] in SUPPLY_USES:
            supply_names.append(name)
        else:
            signal_names.append(name)
            if uses[0] != uses[1]:
                faults.append((name, f"use {uses[0]} against {uses[1]}"))

    # compare the signal pins by edge
    compared = Counter()
    failed = Counter()
    for name in signal_names:
        reference, derivative = reference_pins[name], derivative_pins[name]
        edges = pin_edges(reference["shapes"], reference_size)
        pin_faults = [f"{span(shape)} lies outside the derivative's outline"
                      for shape in outside(derivative["shapes"], derivative_size)]
        if edges in (["north"], ["south"]):
            edge = edges[0]
            pin_faults += signal_faults(reference, derivative, edge, pin_edges(derivative["shapes"], derivative_size),
                                        lift if edge == "north" else 0)
        elif edges:
            edge = " and ".join(edges)
            pin_faults.append(f"on the {edge} edge of the reference, where only north and south pins are matched")
        else:
            edge = "on no edge"
            pin_faults.append("on no edge of the reference")
        compared[edge] += 1
        if pin_faults:
            failed[edge] += 1
            faults.append((name, ", ".join(pin_faults)))
    say(f"{len(signal_names)} signal pins compared: "
        + ", ".join(f"{compared[edge]} {edge} ({failed[edge]} differ)" for edge in sorted(compared)))

    # compare the supply straps by layer, x and width, since their length follows the height
    for name in supply_names:
        straps = [Counter((shape[0], shape[1], shape[3]) for shape in pins[name]["shapes"])
                  for pins in (reference_pins, derivative_pins)]
        lengths = [sorted({shape[4] - shape[2] for shape in pins[name]["shapes"]})
                   for pins in (reference_pins, derivative_pins)]
        layers = sorted({shape[0] for shape in reference_pins[name]["shapes"]})
        say(f"supply {name}: {sum(straps[0].values())} straps on {' '.join(layers)}, "
            f"{' or '.join(str(length) for length in lengths[0])} um long in the reference, "
            f"{' or '.join(str(length) for length in lengths[1])} um in the derivative")
        pin_faults = []
        for change, straps_changed in (("gone", straps[0] - straps[1]), ("new", straps[1] - straps[0])):
            if straps_changed:
                pin_faults.append(f"{counted(sum(straps_changed.values()), 'strap')} {change} ("
                                  + ", ".join(f"{layer} x {x0} to {x1}" for layer, x0, x1 in sorted(straps_changed)[:3])
                                  + (", ..." if len(straps_changed) > 3 else "") + ")")
        pin_faults += [f"{span(shape)} lies outside the derivative's outline"
                       for shape in outside(derivative_pins[name]["shapes"], derivative_size)]
        if pin_faults:
            faults.append((name, ", ".join(pin_faults)))

    # list the differences
    for name, text in faults[:SHOWN_FAULTS]:
        print(f"pin_match: {name}: {text}", flush=True)
    if len(faults) > SHOWN_FAULTS:
        print(f"pin_match: and {len(faults) - SHOWN_FAULTS} more", flush=True)
    if faults:
        lines += [""] + [f"{name}: {text}" for name, text in faults]
    lines.append("")
    if faults:
        finish(f"FAILED, {counted(len(faults), 'difference')} from the reference")
    finish(f"PASSED, {len(signal_names)} signal and {len(supply_names)} supply pins match, "
           f"north pins lifted by {lift} um")


if __name__ == "__main__":
    main()
