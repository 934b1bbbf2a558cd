#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_timing_summary.py  table and verdict of the flat timing runs
# ------------------------------------------------------------------

import re
import sys
from pathlib import Path

FIELDS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "crossing_setup", "crossing_hold", "unannotated",
          "budget_setup", "budget_hold", "budget_failing")
LINE = re.compile(r"^flat (\w+)\s+(\w+)\s+" + r"\s+".join(rf"{name}\s+(-?[\d.]+)" for name in FIELDS) + r"\s*$")


def main():
    folder = Path(sys.argv[1])
    runs = [run.split(":") for run in sys.argv[2:]]
    failures = []

    # Inputs
    inputs = folder / "inputs.txt"
    if not inputs.is_file():
        print(f"flat-timing: FAIL, {inputs} missing")
        return 1
    print(inputs.read_text().rstrip())
    final = inputs.read_text().splitlines()[0].startswith("inputs: final")

    # Results, one file a mode and corner
    print()
    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} "
          f"{'hold TNS':>11} {'across setup':>13} {'across hold':>12} {'unannotated':>12} "
          f"{'budget setup':>13} {'budget hold':>12} {'beyond':>7}")
    for mode, corner in runs:
        result = folder / f"{mode}_{corner}.result"
        if not result.is_file():
            failures.append(f"{mode}/{corner}: no result (see {folder}/{mode}_{corner}.log)")
            continue
        match = LINE.match(result.read_text().strip())
        if not match:
            failures.append(f"{mode}/{corner}: unparsed result line")
            continue
        values = dict(zip(FIELDS, (float(value) for value in match.groups()[2:])))
        print(f"{mode:<6} {corner:<6} {values['setup_wns']:>10.3f} {values['setup_tns']:>11.3f} "
              f"{values['hold_wns']:>10.3f} {values['hold_tns']:>11.3f} {values['crossing_setup']:>13.3f} "
              f"{values['crossing_hold']:>12.3f} {int(values['unannotated']):>12d} "
              + (f"{values['budget_setup']:>13.3f} {values['budget_hold']:>12.3f} {int(values['budget_failing']):>7d}"
                 if values["budget_failing"] >= 0 else f"{'not compared (flow layout)':>34}"))
        if values["setup_wns"] < 0:
            failures.append(f"{mode}/{corner}: setup WNS {values['setup_wns']:.3f} ns")
        if values["hold_wns"] < 0:
            failures.append(f"{mode}/{corner}: hold WNS {values['hold_wns']:.3f} ns")
        if values["budget_failing"] > 0:
            failures.append(f"{mode}/{corner}: {int(values['budget_failing'])} engine port times beyond the engine's "
                            f"constraints (worst setup {values['budget_setup']:.3f}, hold {values['budget_hold']:.3f} ns, "
                            f"see {folder}/{mode}_{corner}.budgets)")
        if final and values["budget_failing"] < 0:
            failures.append(f"{mode}/{corner}: engine port budgets not compared")
        if final and values["unannotated"] > 0:
            failures.append(f"{mode}/{corner}: {int(values['unannotated'])} drivers without parasitics")

    # Verdict
    print()
    print(f"paths across the engine boundary: {folder}/MODE_CORNER.paths")
    print(f"engine port times against the engine's constraints: {folder}/MODE_CORNER.budgets")
    for failure in failures:
        print(f"flat-timing: {failure}")
    basis = "final netlists and extracted parasitics" if final else "the flow's layouts, not a sign-off result"
    if failures:
        print(f"flat-timing: FAIL ({basis})")
        return 1
    print(f"flat-timing: PASS ({basis})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
