#!/usr/bin/env python3
# ------------------------------------------------------------------
# idle_power_summary.py  idle against workload power, and verdict
# ------------------------------------------------------------------

import re
import sys
from pathlib import Path

LIMIT = 0.15
ANNOTATED_SHARE = 0.95
FIELDS = ("cells_mw", "total_mw", "macro_mw", "clock_mw", "annotated", "unannotated")
LINE = re.compile(r"^power (\w+)\s+" + r"\s+".join(rf"{name}\s+(-?[\d.eE+-]+)" for name in FIELDS) + r"\s*$")


def read_result(folder, run, failures):
    result = folder / f"{run}.result"
    if not result.is_file():
        failures.append(f"{run}: no power result (see {folder}/power_{run}.log)")
        return None
    match = LINE.match(result.read_text().strip())
    if not match or match.group(1) != run:
        failures.append(f"{run}: unparsed result line")
        return None
    return dict(zip(FIELDS, (float(value) for value in match.groups()[1:])))


def main():
    folder = Path(sys.argv[1])
    failures = []

    # Inputs and windows
    inputs = folder / "inputs.txt"
    if not inputs.is_file():
        print(f"idle-power: FAIL, {inputs} missing")
        return 1
    text = inputs.read_text()
    print(text.rstrip())
    final = text.splitlines()[0].startswith("inputs: final")

    # Power of each run
    results = {run: read_result(folder, run, failures) for run in ("idle", "workload")}
    print()
    print(f"{'run':<9} {'cells mW':>10} {'clock mW':>10} {'SRAM mW':>10} {'total mW':>10} {'pins with activity':>19}")
    for run, values in results.items():
        if values is None:
            continue
        pins = values["annotated"] + values["unannotated"]
        share = values["annotated"] / pins if pins else 0.0
        print(f"{run:<9} {values['cells_mw']:>10.3f} {values['clock_mw']:>10.3f} {values['macro_mw']:>10.3f} "
              f"{values['total_mw']:>10.3f} {share:>18.1%}")
        if share < ANNOTATED_SHARE:
            failures.append(f"{run}: activity on {share:.1%} of the pins, below {ANNOTATED_SHARE:.0%}")
        if values["cells_mw"] <= 0:
            failures.append(f"{run}: no standard-cell power")

    # Ratio and verdict
    print()
    ratio = None
    if results["idle"] and results["workload"] and results["workload"]["cells_mw"] > 0:
        ratio = results["idle"]["cells_mw"] / results["workload"]["cells_mw"]
        print(f"idle-power: idle {results['idle']['cells_mw']:.3f} mW, workload {results['workload']['cells_mw']:.3f} mW, "
              f"ratio {ratio:.1%} (limit {LIMIT:.0%})")
        if ratio > LIMIT:
            failures.append(f"idle at {ratio:.1%} of workload power, above {LIMIT:.0%}")
    for failure in failures:
        print(f"idle-power: {failure}")
    basis = "final netlists and extracted parasitics" if final else "the flow's layouts, not a sign-off result"
    if failures or ratio is None:
        print(f"idle-power: FAIL ({basis})")
        return 1
    print(f"idle-power: PASS ({basis})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
