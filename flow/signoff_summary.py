#!/usr/bin/env python3
# Sign-off report summaries

import argparse
import csv
import json
import re
import sys
from pathlib import Path

SUPPLY_VOLTS = 0.7
SPOT_COUNT = 5
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Fillers, taps and edge cells draw no current and share the voltage of the cell beside them, so they
# are left out of the spot list to avoid listing one spot five times.
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAP|PHY_EDGE_ROW)_")

STARTPOINT = re.compile(r"^Startpoint: (\S+)")
ENDPOINT = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


class SummaryError(Exception):
    pass


def read_text(path):
    try:
        return path.read_text()
    except FileNotFoundError:
        raise SummaryError(f"missing file {path}")


def section(table, key, where):
    if key not in table:
        raise SummaryError(f"{where} has no {key}")
    return table[key]


def worst_path(path):
    """Return (slack in ns, startpoint, endpoint) of the worst path in a setup or hold report."""
    paths = []
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("Startpoint:"):
            match = STARTPOINT.match(line)
            if not match or current is not None:
                raise SummaryError(f"{path}:{number}: cannot parse: {line}")
            current = {"start": match.group(1)}
        elif line.startswith("Endpoint:"):
            match = ENDPOINT.match(line)
            if not match or current is None or "end" in current:
                raise SummaryError(f"{path}:{number}: cannot parse: {line}")
            current["end"] = match.group(1)
        elif "slack (" in line:
            match = SLACK.match(line)
            if not match or current is None or "end" not in current:
                raise SummaryError(f"{path}:{number}: cannot parse: {line}")
            paths.append((float(match.group(1)), current["start"], current["end"]))
            current = None
    if current is not None:
        raise SummaryError(f"{path}: the path from {current['start']} has no slack")
    if not paths:
        raise SummaryError(f"{path} has no paths")
    return min(paths)


def rail_drops(path, ground):
    """Return the worst drop in V and the worst node of each instance, as {instance: (drop, layer, x, y)}."""
    try:
        channel = path.open(newline="")
    except FileNotFoundError:
        raise SummaryError(f"missing file {path}")
    worst = None
    spots = {}
    with channel:
        rows = csv.reader(channel)
        if next(rows, None) != VOLTAGE_COLUMNS:
            raise SummaryError(f"{path}:1: expected the columns {', '.join(VOLTAGE_COLUMNS)}")
        for number, row in enumerate(rows, 2):
            try:
                instance, _, layer, x, y, volts = row
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                raise SummaryError(f"{path}:{number}: cannot parse: {','.join(row)}")
            drop = volts if ground else SUPPLY_VOLTS - volts
            worst = drop if worst is None else max(worst, drop)
            instance = instance.replace("\\", "")
            if PHYSICAL_ONLY.match(instance):
                continue
            if instance not in spots or drop > spots[instance][0]:
                spots[instance] = (drop, layer, x, y)
    if worst is None:
        raise SummaryError(f"{path} has no nodes")
    return worst, spots


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [header, ["-" * width for width in widths], *rows]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]


def timing_summary(run, report, title):
    figures = section(report, "figures", "report.json")
    items = section(section(section(report, "checks", "report.json"), "slack", "report.json checks"),
                    "items", "the slack check")
    views = [item["name"].split("/")[1:] for item in items if item["name"].startswith("setup/")]
    if not views:
        raise SummaryError("report.json lists no setup/MODE/CORNER item under the slack check")

    rows = []
    for mode, corner in views:
        for check in ("setup", "hold"):
            path = run / "timing" / mode / corner / f"{check}.rpt"
            slack, start, end = worst_path(path)
            print(f"Summary: {mode} {corner} {check} {slack * 1000:.1f} ps, {start} to {end}")

            # Hold the report to the run's own figure, which also confirms that the report is in ns.
            figure = section(figures, f"{check}_slack_{mode}_{corner}_ns", "report.json figures")
            if abs(figure - slack) > 1e-4:
                raise SummaryError(f"{path}: worst slack {slack} ns, report.json gives {figure} ns")
            rows.append([mode, corner, check, f"{slack * 1000:.1f}", start, end])

    lines = [title, "Worst slack of each mode and corner, from timing/MODE/CORNER/setup.rpt and hold.rpt", ""]
    lines += table(["Mode", "Corner", "Check", "Slack (ps)", "Startpoint", "Endpoint"], rows)
    return lines


def ir_summary(run, report, title):
    figures = section(report, "figures", "report.json")
    items = section(section(section(report, "checks", "report.json"), "ir", "report.json checks"),
                    "items", "the ir check")
    rails = [item["name"].split("/", 1)[1] for item in items if item["name"].startswith("drop/")]
    if not rails:
        raise SummaryError("report.json lists no drop/NET item under the ir check")
    power = section(figures, "power_mw", "report.json figures")

    worst_rows = []
    spot_lines = []
    worst_of_all = 0.0
    for rail in rails:
        path = run / "ir" / f"{rail}.voltage.csv"
        ground = rail.upper().startswith(("VSS", "GND"))
        worst, spots = rail_drops(path, ground)
        worst_of_all = max(worst_of_all, worst)
        print(f"Summary: {rail} worst static drop {worst * 1000:.3f} mV over {len(spots)} cells")
        worst_rows.append([rail, f"{worst * 1000:.3f}", f"{100 * worst / SUPPLY_VOLTS:.3f}"])

        ranked = sorted(spots.items(), key=lambda spot: (-spot[1][0], spot[0]))[:SPOT_COUNT]
        rows = [[rank, f"{drop * 1000:.3f}", instance, layer, f"{x:.3f}", f"{y:.3f}"]
                for rank, (instance, (drop, layer, x, y)) in enumerate(ranked, 1)]
        spot_lines += ["", f"Worst spots on {rail}", ""]
        spot_lines += table(["Rank", "Drop (mV)", "Instance", "Layer", "X (um)", "Y (um)"], rows)

    # The run's figure is the worst rail, rounded by the sign-off command.
    figure = section(figures, "ir_drop_mv", "report.json figures")
    if abs(figure - worst_of_all * 1000) > 0.01:
        raise SummaryError(f"worst drop {worst_of_all * 1000:.3f} mV, report.json gives {figure:.3f} mV")

    lines = [title, f"Static IR drop at {power:.2f} mW against a {SUPPLY_VOLTS} V supply, from ir/NET.voltage.csv", ""]
    lines += table(["Rail", "Worst drop (mV)", f"Drop (% of {SUPPLY_VOLTS} V)"], worst_rows)
    return lines + spot_lines


def main():
    parser = argparse.ArgumentParser(description="Write timing and IR summaries of a sign-off run.")
    parser.add_argument("run", type=Path, help="sign-off run folder, such as build/signoff/mynah_ntx")
    parser.add_argument("out", type=Path, help="folder for timing_summary.rpt and ir_summary.rpt")
    arguments = parser.parse_args()

    try:
        report_path = arguments.run / "report.json"
        try:
            report = json.loads(read_text(report_path))
        except json.JSONDecodeError as error:
            raise SummaryError(f"{report_path}: cannot parse: {error}")
        name = section(report, "name", "report.json")
        title = (f"# Generated by flow/signoff_summary.py from {arguments.run} "
                 f"(run {name}, sign-off {report.get('version', 'unknown')}, verdict {report.get('verdict', 'unknown')})")
        print(f"Summary: reading {arguments.run}")
        timing = timing_summary(arguments.run, report, title)
        ir = ir_summary(arguments.run, report, title)
    except SummaryError as error:
        print(f"signoff_summary: {error}", file=sys.stderr)
        return 1

    # write both only once everything has been read
    arguments.out.mkdir(parents=True, exist_ok=True)
    for file_name, lines in (("timing_summary.rpt", timing), ("ir_summary.rpt", ir)):
        (arguments.out / file_name).write_text("\n".join(lines) + "\n")
        print(f"Summary: wrote {arguments.out / file_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
