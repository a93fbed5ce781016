#!/usr/bin/env python3
# Reset from unknown state

import json
import os
import re
import sys
from pathlib import Path

# keep bytecode caches out of the checks folder
sys.dont_write_bytecode = True

from scan_shift import MACRO_MODELS, ROOT, clear, fail, setting, simulate, used_cells, write_cell_models


def main():
    os.chdir(ROOT)
    design = json.loads(Path(setting("RESET_X_DESIGN", "design.json")).read_text())
    chosen = os.environ.get("RESET_X_FILES", "").split()
    work_dir = Path(setting("RESET_X_DIR", "build/checks/reset_x")).resolve()
    timeout_s = float(setting("RESET_X_TIMEOUT_S", "1800"))

    # The bench drives the first clock and an active-low asynchronous reset by these names.
    clock = design["clocks"][0]
    reset = design["reset"]
    if clock["port"] != "clk_core" or reset != {"port": "rst_core_n", "active": "low", "sync": False}:
        fail("reset_x", f"design.json names clock {clock['port']} and reset {reset}, which the bench does not drive")
    period_ps = round(1000 * clock["period_ns"])

    # take the RTL unless a netlist or other files are given
    design_files = chosen or design["files"]
    for path in [*design_files, *MACRO_MODELS]:
        if not Path(path).is_file():
            fail("reset_x", f"missing {path}")
    clear(work_dir)
    print(f"reset_x: {' '.join(chosen) if chosen else 'RTL of ' + design['top']}, {len(design_files)} files", flush=True)

    # collect the models of the kit cells that the design instantiates
    cells_file = work_dir / "cells.v"
    count = write_cell_models(used_cells(design_files), cells_file, setting("RESET_X_FLOP_DELAY_NS", "0.001"))
    print(f"reset_x: {count} cell models in {cells_file}", flush=True)

    # simulate and judge
    sources = [cells_file, *MACRO_MODELS, *design_files, "checks/reset_x.sv"]
    lines = simulate("reset_x", work_dir, sources, [f"+period_ps={period_ps}"], timeout_s, "reset x:")
    if lines[-1:] != ["reset x: PASS"] or any(re.search(r"FAIL|unknown in", line) for line in lines):
        fail("reset_x", "a control output is unknown or wrong after reset, or the traffic did not complete")
    print("reset_x: PASSED, no control output unknown after reset", flush=True)


if __name__ == "__main__":
    main()
