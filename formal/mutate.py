#!/usr/bin/env python3
# Mutant copies for the miters

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each mutant names its file, the line number, the exact text expected there and the text put in its place.
# The line is checked before it is changed, so that an edit of the RTL stops the run instead of proving a
# copy that no longer matches it.
MUTANTS = {
    # credits_owed bit 2 stuck at 0 at the subtractor's input
    "m16": ("rtl/ntx_port.sv", 379,
            "      credits_owed <= credits_owed - COUNT_WIDTH'(credit_now) + COUNT_WIDTH'(retire);",
            "      credits_owed <= {1'b0, credits_owed[1:0]} - COUNT_WIDTH'(credit_now) + COUNT_WIDTH'(retire);"),
    # bit 1 instead, which is observable
    "m16_bit1": ("rtl/ntx_port.sv", 379,
                 "      credits_owed <= credits_owed - COUNT_WIDTH'(credit_now) + COUNT_WIDTH'(retire);",
                 "      credits_owed <= {credits_owed[2], 1'b0, credits_owed[0]} - COUNT_WIDTH'(credit_now)"
                 " + COUNT_WIDTH'(retire);"),
    # squashed[2] read as 0 by slot_ready alone
    "m18": ("rtl/ntx_slot_tracker.sv", 310,
            "      slot_ready[slot] = complete[slot] & ~squashed[slot];",
            "      slot_ready[slot] = complete[slot] & ~((slot == 2) ? 1'b0 : squashed[slot]);"),
    # static error read as 0 by op_commit alone, which also reaches the error report through take_error
    "m26": ("rtl/ntx_port.sv", 189,
            "        issue_ready = 1'b1;",
            "        issue_ready = 1'b1;\n"
            "        op_commit = candidate_at_head && (candidate.op == OP_COMMIT);"),
    # present_bank[1] held as 1 when the register does not load
    "m28": ("rtl/ntx_port.sv", 235,
            "    end",
            "    end else begin\n      present_bank[1] <= 1'b1;\n    end"),
    # bit 1 stuck at 1 on the loaded value instead, which is observable
    "m28_load": ("rtl/ntx_port.sv", 233,
                 "      present_bank <= source_bank;",
                 "      present_bank <= source_bank | 4'b0010;"),
    # present_valid loses its reset and takes its load path in reset too
    "m93": ("rtl/ntx_port.sv", 222,
            "      present_valid <= 1'b0;",
            "      present_valid <= request_load;"),
}

# The grade's mutants name a file of its patched RTL, which is given with --grade. They are the same
# changes as rev A's, at the grade's line numbers.
GRADE_MUTANTS = {
    "grade_m17": ("ntx_port.sv", 367,
                  "      credits_owed <= credits_owed - COUNT_WIDTH'(credit_now) + COUNT_WIDTH'(retire);",
                  "      credits_owed <= {1'b0, credits_owed[1:0]} - COUNT_WIDTH'(credit_now)"
                  " + COUNT_WIDTH'(retire);"),
    "grade_m17_bit1": ("ntx_port.sv", 367,
                       "      credits_owed <= credits_owed - COUNT_WIDTH'(credit_now) + COUNT_WIDTH'(retire);",
                       "      credits_owed <= {credits_owed[2], 1'b0, credits_owed[0]} - COUNT_WIDTH'(credit_now)"
                       " + COUNT_WIDTH'(retire);"),
    # static error read as 0 by op_commit alone, which also reaches the error report through take_error
    "grade_m27": ("ntx_port.sv", 185,
                  "        issue_ready = 1'b1;",
                  "        issue_ready = 1'b1;\n"
                  "        op_commit = candidate_at_head && (candidate.op == OP_COMMIT);"),
    "grade_m29": ("ntx_port.sv", 231,
                  "    end",
                  "    end else begin\n      present_bank[1] <= 1'b1;\n    end"),
    "grade_m29_load": ("ntx_port.sv", 229,
                       "      present_bank <= source_bank;",
                       "      present_bank <= source_bank | 4'b0010;"),
    "grade_m93": ("ntx_port.sv", 218,
                  "      present_valid <= 1'b0;",
                  "      present_valid <= request_load;"),
}

GATE = re.compile(
    r"ntx_clock_gate\s+\w+\s*\(\s*"
    r"\.clock\s*\(\s*clock\s*\)\s*,\s*"
    r"\.enable\s*\((?P<enable>.*?)\)\s*,\s*"
    r"\.test_enable\s*\(\s*(?P<test>\w+)\s*\)\s*,\s*"
    r"\.gated_clock\s*\(\s*(?P<gated>\w+)\s*\)\s*"
    r"\);",
    re.S)


def declock(text):
    """Write every clock gate as a load enable on the main clock."""
    gated = []

    def to_enable(match):
        gated.append(match["gated"])
        return f"assign {match['gated']} = ({match['enable'].strip()}) | {match['test']};"

    text = GATE.sub(to_enable, text)
    if "ntx_clock_gate" in text:
        sys.exit("mutate: a clock gate was not rewritten")
    for name in gated:
        text, count = re.subn(rf"always_ff @\(posedge {name}\) begin",
                              f"always_ff @(posedge clock) if ({name}) begin", text)
        if count != 1:
            sys.exit(f"mutate: {count} registers on gated clock {name}, expected 1")
    return text


def rename(text, module, suffix):
    text, count = re.subn(rf"^module {module}\b", f"module {module}_{suffix}", text, flags=re.M)
    if count != 1:
        sys.exit(f"mutate: module {module} not found")
    return text


def main():
    parser = argparse.ArgumentParser(description="write the reference and mutant copies of one unit")
    parser.add_argument("mutant", choices=sorted(MUTANTS.keys() | GRADE_MUTANTS.keys()))
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--with", dest="others", action="append", default=[], metavar="FILE",
                        help="also write an unchanged copy of this RTL file, for a unit in the loop")
    parser.add_argument("--grade", type=Path, metavar="DIR",
                        help="the grade's patched RTL, for a mutant of the grade")
    args = parser.parse_args()

    # find the source, in rtl/ or in the grade's patched RTL
    if args.mutant in GRADE_MUTANTS:
        if args.grade is None:
            sys.exit(f"mutate: {args.mutant} is a mutant of the grade and needs --grade")
        name, line_number, expected, replacement = GRADE_MUTANTS[args.mutant]
        source = args.grade / name
        shown = source
    else:
        if args.grade is not None:
            sys.exit(f"mutate: {args.mutant} is a mutant of rtl/ and takes no --grade")
        name, line_number, expected, replacement = MUTANTS[args.mutant]
        source = ROOT / name
        shown = name
    module = source.stem
    lines = source.read_text().split("\n")

    # check the line, then change it
    found = lines[line_number - 1]
    if found != expected:
        sys.exit(f"mutate: {shown}:{line_number} reads {found.strip()!r}, expected {expected.strip()!r}")
    reference = "\n".join(lines)
    lines[line_number - 1] = replacement
    mutant = "\n".join(lines)
    if mutant == reference:
        sys.exit(f"mutate: {args.mutant} changes nothing")

    args.out_dir.mkdir(parents=True, exist_ok=True)
    for suffix, text in (("reference", reference), ("mutant", mutant)):
        path = args.out_dir / f"{module}_{suffix}.sv"
        path.write_text(rename(declock(text), module, suffix))
        print(f"mutate: wrote {path}")

    # copy the units in the loop unchanged
    for other in args.others:
        other_module = Path(other).stem
        path = args.out_dir / f"{other_module}_reference.sv"
        path.write_text(rename(declock((ROOT / other).read_text()), other_module, "reference"))
        print(f"mutate: wrote {path}")
    print(f"mutate: {args.mutant} at {shown}:{line_number}")


if __name__ == "__main__":
    main()
