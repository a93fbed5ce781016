#!/usr/bin/env python3
# Revision match of macros and abstract

import argparse
import re
import sys
from pathlib import Path


def fail(text):
    print(f"revision_match: FAILED, {text}", flush=True)
    sys.exit(1)


# Read the macros of a DEF: name, master, status, place and orientation
def def_macros(path, masters):
    if not Path(path).is_file():
        fail(f"missing {path}")
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    macros = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if not any(re.fullmatch(pattern, master) for pattern in masters):
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            fail(f"{path}: macro {name} has no place")
        macros[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
    return macros


# Read one macro of a LEF: its size and, for each pin, direction, use and shapes by layer
def lef_abstract(path, macro):
    if not Path(path).is_file():
        fail(f"missing {path}")
    text = Path(path).read_text()
    block = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not block:
        fail(f"{path} has no macro {macro}")
    body = block.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: macro {macro} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *[float(value) for value in words[1:5]]))
        if not shapes:
            fail(f"{path}: pin {name} has no shapes")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        fail(f"{path}: macro {macro} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


# List the first differences of two tables
def compare(kind, reference, candidate):
    faults = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            faults.append(f"{kind} {name} is missing")
        elif name not in reference:
            faults.append(f"{kind} {name} is new")
        elif reference[name] != candidate[name]:
            faults.append(f"{kind} {name} differs: {reference[name]} against {candidate[name]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hold a revision's macros and abstract to the first revision's")
    parser.add_argument("--def", dest="defs", nargs=2, metavar=("REFERENCE", "CANDIDATE"))
    parser.add_argument("--lef", dest="lefs", nargs=2, metavar=("REFERENCE", "CANDIDATE"))
    parser.add_argument("--macro-master", action="append", default=[], help="regular expression of macro masters")
    parser.add_argument("--top", default="mynah_ntx")
    arguments = parser.parse_args()
    if not arguments.defs and not arguments.lefs:
        fail("nothing to compare")
    faults = []

    # compare the macros' names, masters, status, places and orientations
    if arguments.defs:
        if not arguments.macro_master:
            fail("no macro master given")
        reference, candidate = (def_macros(path, arguments.macro_master) for path in arguments.defs)
        if not reference:
            fail(f"{arguments.defs[0]} has no macro of {arguments.macro_master}")
        print(f"revision_match: {len(reference)} macros in {arguments.defs[0]}, {len(candidate)} in {arguments.defs[1]}",
              flush=True)
        faults += compare("macro", reference, candidate)

    # compare the abstracts' size and pins
    if arguments.lefs:
        (reference_size, reference_pins), (candidate_size, candidate_pins) = (
            lef_abstract(path, arguments.top) for path in arguments.lefs)
        shape_count = sum(len(pin[2]) for pin in reference_pins.values())
        print(f"revision_match: abstract {reference_size[0]} x {reference_size[1]} um, {len(reference_pins)} pins, "
              f"{shape_count} pin shapes in {arguments.lefs[0]}", flush=True)
        if reference_size != candidate_size:
            faults.append(f"size {reference_size} against {candidate_size}")
        faults += compare("pin", reference_pins, candidate_pins)

    for fault in faults[:20]:
        print(f"revision_match: {fault}")
    if faults:
        fail(f"{len(faults)} differences")
    print("revision_match: PASSED, macros and abstract equal", flush=True)


if __name__ == "__main__":
    main()
