#!/usr/bin/env python3
# ------------------------------------------------------------------
# rc_table.py  stage slack against sign-off's on one database
# ------------------------------------------------------------------

import math
import sys
from pathlib import Path

LEVELS = ("pec_engine", "pec_cluster")
SOURCES = ("nominal", "signoff_rc")
CHECKS = (("max", "slow", "setup"), ("min", "fast", "hold"))


def read_slacks(path):
    if not path.is_file():
        raise SystemExit(f"eco-rc-table: FAIL, {path} missing")
    slacks = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise SystemExit(f"eco-rc-table: FAIL, {path} has no header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit(f"eco-rc-table: FAIL, unparsed line in {path}: {line}")
        check, corner, slack, endpoint = fields
        slacks.setdefault((check, corner), {})[endpoint] = float(slack)
    return slacks


def main():
    folder = Path(sys.argv[1])
    count = int(sys.argv[2])
    rows = []
    for level in LEVELS:
        signoff = read_slacks(folder / f"{level}.signoff.txt")
        stages = {source: read_slacks(folder / f"{level}.{source}.txt") for source in SOURCES}
        for check, corner, label in CHECKS:
            reference = signoff.get((check, corner), {})
            if len(reference) < count:
                raise SystemExit(f"eco-rc-table: FAIL, {level} has {len(reference)} {label} endpoints, {count} wanted")
            worst = sorted(reference.items(), key=lambda item: item[1])[:count]
            for source in SOURCES:
                stage = stages[source].get((check, corner), {})
                if len(stage) < count:
                    raise SystemExit(f"eco-rc-table: FAIL, {level} {source} has too few {label} endpoints")
                floor = max(stage.values())
                differences = []
                for endpoint, slack in worst:
                    # an endpoint beyond the stage's list has at least its last slack there
                    differences.append(stage.get(endpoint, floor) - slack)
                rows.append((level, label, corner, source, min(stage.values()), worst[0][1],
                             max(differences), sum(differences) / len(differences), min(differences)))

    print(f"worst {count} sign-off endpoints of each ECO'd database: stage slack minus sign-off slack (ns)")
    print(f"{'level':<12} {'check':<6} {'corner':<6} {'stage wires':<11} {'stage WNS':>10} {'sign-off WNS':>13} "
          f"{'most optimistic':>16} {'mean':>8} {'most pessimistic':>17}")
    for level, label, corner, source, stage_worst, signoff_worst, high, mean, low in rows:
        print(f"{level:<12} {label:<6} {corner:<6} {source:<11} {stage_worst:>10.3f} {signoff_worst:>13.3f} "
              f"{high:>16.3f} {mean:>8.3f} {low:>17.3f}")

    # allowance each level's rounds keep: the most optimistic setup step
    # of the stage's own wires, rounded up to 10 ps
    print()
    for level in LEVELS:
        high = max(row[6] for row in rows if row[0] == level and row[1] == "setup" and row[3] == "signoff_rc")
        print(f"{level}: setup allowance on sign-off's corner scales {math.ceil(max(high, 0.0) * 100) / 100:.2f} ns "
              f"(most optimistic step {high:+.3f} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
