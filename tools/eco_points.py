#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_points.py    Compare points of an ECO's netlist against its start's
# ----------------------------------------------------------------------------

"""Reads eqcheck's report of an ECO netlist against its start netlist (registers paired) and passes only if
every compare point was compared, none was left open or one-sided, no register went unpaired, the list of
differences is complete, and the points that differ are exactly those of the patched cones: the ones listed
in the points file (one name a line, '#' for comments) and the clock and next state of each spare flop that
the ECO's spare record (third argument, optional) lists. Writes differences.txt beside the report.
"""

import json
import os
import sys


def point_name(entry):
    if isinstance(entry, str):
        return entry
    for key in ("candidate", "golden", "point", "name"):
        if key in entry and isinstance(entry[key], str):
            return entry[key]
    raise ValueError(f"a difference without a name: {json.dumps(entry)[:200]}")


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: eco_points.py WORK_FOLDER POINTS_FILE [SPARE_RECORD]", file=sys.stderr)
        return 2
    work, points_file = sys.argv[1:3]
    expected = []
    for line in open(points_file):
        line = line.split("#", 1)[0].strip()
        if line:
            expected.append(line)
    if len(sys.argv) == 4:
        for line in open(sys.argv[3]):
            fields = line.split(",")
            if line.startswith("#") or fields[0] == "instance" or len(fields) < 2:
                continue
            if fields[1].startswith("SDFH"):
                expected += [f"{fields[0]}:clock", f"{fields[0]}:data"]

    status_path = os.path.join(work, "status")
    report_path = os.path.join(work, "report.json")
    failures = []
    status = open(status_path).read().strip() if os.path.exists(status_path) else "missing"
    if not os.path.exists(report_path):
        print(f"eco_points: no report ({report_path}), checker exit {status}")
        return 1
    report = json.load(open(report_path))
    comparison = report.get("comparison", {})
    found = [point_name(entry) for entry in comparison.get("differences", [])]
    with open(os.path.join(work, "differences.txt"), "w") as out:
        out.write("# eco_points.py wrote this list from the checker's report\n")
        for name in found:
            out.write(name + "\n")

    wanted_exit = "1" if expected else "0"
    if status != wanted_exit:
        failures.append(f"checker exit {status}, not {wanted_exit}")
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        failures.append(f"{comparison.get('compare_points_compared')} of "
                        f"{comparison.get('compare_points_comparable')} compare points compared")
    if comparison.get("differences_truncated"):
        failures.append("the list of differences was cut short")
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        for key in ("one_sided", "open", "broken"):
            if points.get(key):
                failures.append(f"{design.get('role')}: {points[key]} compare points {key}")
    unpaired = report.get("registers", {}).get("unpaired", [0, 0])
    if any(unpaired):
        failures.append(f"unpaired registers {unpaired}")
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing:
        failures.append(f"{len(missing)} listed points do not differ: {missing[:8]}")
    if extra:
        failures.append(f"{len(extra)} points differ outside the patched cones: {extra[:8]}")

    compared = comparison.get("compare_points_compared")
    if failures:
        for failure in failures:
            print(f"eco_points: FAIL {failure}")
        return 1
    print(f"eco_points: {compared} compare points compared; the {len(found)} that differ are the listed points "
          f"of the patched cones, all others proved equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
