#!/usr/bin/env python3
# Targets outside the sign-off checks

import json
import os
import re
import subprocess
import sys
from pathlib import Path

# keep bytecode caches out of the checks folder
sys.dont_write_bytecode = True

import vt_census

ROOT = Path(__file__).resolve().parent.parent

# Port registers are held to the tighter of sign-off's two clock bars on ASAP7 (5% of the period or 30 ps)
# from the clock tree on, ahead of sign-off. The specification sets no limit on insertion delay.
PORT_OFFSET_LIMIT_PS = 30.0
CYCLES_PER_MESSAGE_LIMIT = 2.0
COMMIT_LATENCY_LIMIT = 9
IR_BLOCK_SHARE_PCT = 1.0
FLOORPLAN_TIMEOUT_S = 900

rows = []


# Record one result. passed is True, False, or None for a figure without a limit
def row(target, limit, measured, source, passed):
    verdict = {True: "pass", False: "FAIL", None: "-"}[passed]
    rows.append((target, limit, measured, source, verdict))
    print(f"targets: {target}: {measured} ({verdict})", flush=True)


def vt_rows(layouts):
    for layout in layouts:
        share = vt_census.report(layout)
        measured = "missing or unreadable" if share is None else f"{share:.1f}%"
        limit = vt_census.SLVT_LIMIT_PCT
        row("SLVT share of standard cells", f"at most {limit:.0f}%", measured, layout, share is not None and share <= limit)


# Run the floorplan check and carry its utilization and verdict into the table
def floorplan_rows(layout):
    source = "checks/floorplan_check.tcl"
    target = os.environ.get("TARGETS_UTILIZATION", "44")
    planned = f"{target}% +- 3"
    if not Path(layout).is_file():
        row("Floorplan, pins, macros and chains", "every item", f"missing {layout}", source, False)
        row("Utilization (cells, taps, macros over core)", planned, "not measured", source, False)
        return
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", source]
    print(f"targets: running the floorplan check on {layout}", flush=True)
    try:
        result = subprocess.run(command, env={**os.environ, "CHECK_DEF": str(layout), "CHECK_UTILIZATION": target}, capture_output=True, text=True,
                                timeout=FLOORPLAN_TIMEOUT_S)
        output, status = result.stdout + result.stderr, result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output, status = str(error), -1
    work_dir = Path(os.environ.get("TARGETS_DIR", "build/checks/targets"))
    work_dir.mkdir(parents=True, exist_ok=True)
    (work_dir / "floorplan_check.log").write_text(output)
    items = re.findall(r"^(PASS|FAIL) (.*)$", output, re.M)
    summary = re.search(r"^(\d+) passed, (\d+) failed$", output, re.M)
    failed = [text for verdict, text in items if verdict == "FAIL"]
    counted = summary and int(summary.group(1)) == len(items) - len(failed) and int(summary.group(2)) == len(failed)
    passed = status == 0 and bool(items) and not failed and bool(counted)
    measured = f"{len(items) - len(failed)} of {len(items)} items" if items else f"no result, exit {status}"
    row("Floorplan, pins, macros and chains", "every item", measured, source, passed)
    for text in failed:
        print(f"targets: floorplan check failed: {text}")
    utilization = [(verdict, text) for verdict, text in items if text.startswith("utilization ")]
    if len(utilization) != 1:
        row("Utilization (cells, taps, macros over core)", planned, "not reported", source, False)
        return
    verdict, text = utilization[0]
    row("Utilization (cells, taps, macros over core)", planned, text.split(" ", 1)[1], source, verdict == "PASS")


# Hold the port registers to the mean arrival at every corner, and give the insertion delay
def clock_tree_rows(report):
    target_offset = "Port registers from mean clock arrival"
    target_insertion = "Clock insertion delay, largest arrival"
    limit = f"at most {PORT_OFFSET_LIMIT_PS:.0f} ps"
    if not Path(report).is_file():
        row(target_offset, limit, "missing", report, False)
        row(target_insertion, "no limit", "missing", report, False)
        return
    corners = []
    in_table = False
    for line in Path(report).read_text().splitlines():
        if line.split()[:7] == ["corner", "min_ps", "mean_ps", "max_ps", "spread", "port_from_mean", "sram_lead"]:
            in_table = True
            continue
        if in_table and not line.strip():
            break
        if in_table:
            match = re.fullmatch(r"(\w+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+.*", line)
            if not match:
                row(target_offset, limit, f"unparsed line: {line.strip()}", report, False)
                return
            corners.append((match.group(1), float(match.group(4)), float(match.group(6))))
    if not corners:
        row(target_offset, limit, "no corner table", report, False)
        row(target_insertion, "no limit", "no corner table", report, False)
        return
    worst = max(corners, key=lambda corner: corner[2])
    row(target_offset, limit, f"{worst[2]:.1f} ps ({worst[0]})", report, worst[2] <= PORT_OFFSET_LIMIT_PS)
    latest = max(corners, key=lambda corner: corner[1])
    row(target_insertion, "no limit", f"{latest[1]:.1f} ps ({latest[0]})", report, None)


# Take the bench figures from a sign-off report whose bench passed, or from passing bench logs
def read_figures(sources):
    figures = {}
    for source in sources:
        path = Path(source)
        if not path.is_file():
            raise ValueError(f"missing {source}")
        if path.suffix == ".json":
            report = json.loads(path.read_text())
            bench = report.get("checks", {}).get("bench", {})
            if bench.get("status") != "pass":
                raise ValueError(f"the bench did not pass in {source}")
            for name, value in report.get("figures", {}).items():
                match = re.fullmatch(r"bench_(?:max_)?(cycles_per_message|uncontended_commit_latency_cycles)", name)
                if match:
                    figures[match.group(1)] = max(value, figures.get(match.group(1), value))
        else:
            lines = path.read_text().splitlines()
            if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
                raise ValueError(f"{source} has no passing run")
            for line in lines:
                match = re.fullmatch(r"FIGURE (\w+) ([-\d.]+)", line.strip())
                if match:
                    value = float(match.group(2))
                    figures[match.group(1)] = max(value, figures.get(match.group(1), value))
    return figures


def bench_rows(sources):
    joined = " ".join(sources)
    try:
        figures = read_figures(sources)
    except (ValueError, json.JSONDecodeError) as error:
        figures = {}
        print(f"targets: {error}")
    throughput = figures.get("cycles_per_message")
    latency = figures.get("uncontended_commit_latency_cycles")
    row("Cycles per message, sustained", f"at most {CYCLES_PER_MESSAGE_LIMIT}",
        "missing" if throughput is None else f"{throughput:g}", joined,
        throughput is not None and throughput <= CYCLES_PER_MESSAGE_LIMIT)
    row("Commit to first flit, uncontended", f"at most {COMMIT_LATENCY_LIMIT} cycles",
        "missing" if latency is None else f"{latency:g} cycles", joined,
        latency is not None and latency <= COMMIT_LATENCY_LIMIT)


# The locked limit of 3% covers the drop from the bumps to the cells, and the specification gives the block
# 1% of it, which the sign-off configuration can't tighten because the locked file sets the limit.
def ir_rows(sources):
    target = "Static IR drop, block share"
    limit = f"at most {IR_BLOCK_SHARE_PCT:g}%"
    drops = []
    for source in sources:
        path = Path(source)
        if path.suffix != ".json" or not path.is_file():
            continue
        value = json.loads(path.read_text()).get("figures", {}).get("ir_drop_pct")
        if value is not None:
            drops.append(float(value))
    if not drops:
        row(target, limit, "missing", " ".join(sources), False)
        return
    worst = max(drops)
    row(target, limit, f"{worst:.2f}%", " ".join(sources), worst <= IR_BLOCK_SHARE_PCT)


def main():
    os.chdir(ROOT)
    layouts = os.environ.get("TARGETS_DEF", "build/place/mynah_ntx.place.def").split()
    vt_rows(layouts)
    floorplan_rows(layouts[0])
    clock_tree_rows(os.environ.get("TARGETS_CLOCK_TREE", "build/cts/clock_tree.rpt"))
    bench_rows(os.environ.get("TARGETS_FIGURES", "build/signoff/mynah_ntx/report.json").split())
    ir_rows(os.environ.get("TARGETS_FIGURES", "build/signoff/mynah_ntx/report.json").split())

    # print the table
    headings = ("Target", "Limit", "Measured", "Source", "Result")
    widths = [max(len(str(line[column])) for line in [headings, *rows]) for column in range(len(headings))]
    print()
    for line in [headings, tuple("-" * width for width in widths), *rows]:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    misses = [line for line in rows if line[4] == "FAIL"]
    print()
    if misses:
        print(f"targets: FAILED, {len(misses)} of {len(rows)} rows missed or missing")
        sys.exit(1)
    print(f"targets: PASSED, {len(rows)} rows")


if __name__ == "__main__":
    main()
