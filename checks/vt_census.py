#!/usr/bin/env python3
# Threshold voltage census

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(SL|R|L)")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")
MACROS = {"fakeregfile_64x64"}
SLVT_LIMIT_PCT = 28.0


# List the master of every component in a DEF's COMPONENTS section
def masters_in_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} and lists {len(masters)}")
    return masters


# List the cell of every instance in a flat structural netlist
def masters_in_netlist(text):
    body = re.sub(r"//.*", "", text)
    masters = []
    for cell in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", body, re.M):
        if cell not in {"module", "input", "output", "inout", "wire", "assign", "reg"}:
            masters.append(cell)
    return masters


# Count the standard cells of one layout or netlist by threshold voltage
def census(path):
    text = Path(path).read_text()
    masters = masters_in_def(text) if str(path).endswith(".def") else masters_in_netlist(text)
    counts = Counter()
    unknown = Counter()
    for master in masters:
        match = STANDARD_CELL.fullmatch(master)
        if PHYSICAL_ONLY.fullmatch(master):
            counts["physical"] += 1
        elif master in MACROS:
            counts["macros"] += 1
        elif match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            unknown[master] += 1
    return counts, unknown


# Print the mix of one file and return its SLVT share, or None where it can't be judged
def report(path, limit_pct=SLVT_LIMIT_PCT):
    print(f"vt_census: reading {path}", flush=True)
    if not Path(path).is_file():
        print(f"vt_census: FAILED, missing {path}")
        return None
    try:
        counts, unknown = census(path)
    except ValueError as error:
        print(f"vt_census: FAILED, {path}: {error}")
        return None
    if unknown:
        print(f"vt_census: FAILED, cells of no known threshold: {', '.join(sorted(unknown))}")
        return None
    total = sum(counts[name] for name in FLAVOURS.values())
    if total == 0:
        print(f"vt_census: FAILED, no standard cells in {path}")
        return None
    print(f"{'threshold':<10} {'cells':>8} {'share':>8}")
    for name in FLAVOURS.values():
        print(f"{name:<10} {counts[name]:>8} {100.0 * counts[name] / total:>7.1f}%")
    print(f"{'total':<10} {total:>8}")
    print(f"not counted: {counts['physical']} tap, fill and decap cells, {counts['macros']} macros")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASSED" if share <= limit_pct else "FAILED"
    print(f"vt_census: {verdict}, SLVT {share:.1f}% of {total} standard cells, limit {limit_pct:.0f}%", flush=True)
    return share


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("files", nargs="+", help="DEF or structural Verilog, one for each revision")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share in percent")
    arguments = parser.parse_args()
    shares = [report(path, arguments.limit) for path in arguments.files]
    if any(share is None or share > arguments.limit for share in shares):
        sys.exit(1)


if __name__ == "__main__":
    main()
