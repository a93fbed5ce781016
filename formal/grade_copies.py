#!/usr/bin/env python3
# Rev B and grade copies for the miters

import argparse
import sys
from pathlib import Path

from mutate import declock, rename

# Each change names its unit, the exact line expected in the grade's source and the line put in its place.
# The line must occur once, so that an edit of the grade stops the run instead of checking a stale change.
CHANGES = {
    # taken path without the bypass of an entry written in the same cycle
    "stale_entry": ("ntx_port",
                    "  assign taken_candidate = (input_valid && tail == issue_step) ? input_store : entry_store[issue_step];",
                    "  assign taken_candidate = entry_store[issue_step];"),
}


def main():
    parser = argparse.ArgumentParser(description="write rev B's and the grade's copies of one unit")
    parser.add_argument("unit", help="module name, such as ntx_crc")
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--revb", type=Path, required=True, metavar="DIR", help="rev B's patched RTL")
    parser.add_argument("--grade", type=Path, required=True, metavar="DIR", help="the grade's patched RTL")
    parser.add_argument("--change", choices=sorted(CHANGES), help="apply one change to the grade's copy")
    args = parser.parse_args()

    revb = (args.revb / f"{args.unit}.sv").read_text()
    grade = (args.grade / f"{args.unit}.sv").read_text()
    if revb == grade:
        sys.exit(f"grade_copies: {args.unit} is the same in rev B and the grade")

    # check the line, then change it
    if args.change:
        unit, expected, replacement = CHANGES[args.change]
        if unit != args.unit:
            sys.exit(f"grade_copies: {args.change} changes {unit}, not {args.unit}")
        lines = grade.split("\n")
        count = lines.count(expected)
        if count != 1:
            sys.exit(f"grade_copies: {count} lines of {args.unit} read {expected.strip()!r}, expected 1")
        lines[lines.index(expected)] = replacement
        grade = "\n".join(lines)
        print(f"grade_copies: {args.change} applied to the grade's {args.unit}")

    args.out_dir.mkdir(parents=True, exist_ok=True)
    for suffix, text in (("revb", revb), ("grade", grade)):
        path = args.out_dir / f"{args.unit}_{suffix}.sv"
        path.write_text(rename(declock(text), args.unit, suffix))
        print(f"grade_copies: wrote {path}")


if __name__ == "__main__":
    main()
