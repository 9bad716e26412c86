#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_metrics.py    Flow slack and overflow gate against the pending list
# ----------------------------------------------------------------------------

import os
import re
import sys

STAGES = ["4_place", "5_groute", "6_cts", "7_route"]
LEVELS = ["meq_lane", "meq_corr", "meq_slice"]
LIMITS = [("setup_wns_ps", "min", 0.0), ("hold_wns_ps", "min", 0.0), ("overflow", "max", 0.0), ("drc", "max", 0.0)]
OPTIONAL = {("overflow", "4_place"), ("overflow", "6_cts"), ("drc", "4_place"), ("drc", "5_groute"), ("drc", "6_cts")}


# A row's text begins with the listed figure, which a measured figure may equal or better but never pass.
def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, text = line.partition(" ")
        rows[key] = text.strip()
    return rows


def listed_figure(key, text):
    match = re.match(r"(-?\d+(?:\.\d+)?)(?:\s|$)", text)
    if not match:
        raise ValueError(f"signoff/pending: {key} does not begin with its figure")
    return float(match.group(1))


def read_metrics(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
        figures[fields[0]] = float(fields[1])
    return figures


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build"
    # A speed grade's levels are named after it: check_metrics.py build meq_lane_1500 meq_corr_1500 ...
    levels = sys.argv[2:] or LEVELS
    pending = read_pending(os.environ.get("PENDING", "signoff/pending"))
    failures = 0
    for level in levels:
        for stage in STAGES:
            path = os.path.join(build, level, f"{stage}.metrics")
            try:
                figures = read_metrics(path)
            except (OSError, ValueError) as error:
                print(f"FAIL {level} {stage}: {error}")
                failures += 1
                continue
            for name, sense, bound in LIMITS:
                if name not in figures:
                    if (name, stage) in OPTIONAL:
                        continue
                    print(f"FAIL {level} {stage}: no {name} in {path}")
                    failures += 1
                    continue
                value = figures[name]
                missed = value < bound if sense == "min" else value > bound
                key = f"flow_{level}_{stage}_{name}"
                if not missed:
                    print(f"pass {level} {stage} {name} {value:g}")
                elif key in pending:
                    try:
                        figure = listed_figure(key, pending[key])
                    except ValueError as error:
                        print(f"FAIL {level} {stage} {name} {value:g}: {error}")
                        failures += 1
                        continue
                    worse = value < figure if sense == "min" else value > figure
                    if worse:
                        print(f"FAIL {level} {stage} {name} {value:g}: worse than the {figure:g} that "
                              f"signoff/pending lists as {key}")
                        failures += 1
                    else:
                        print(f"open {level} {stage} {name} {value:g} (pending {key} at {figure:g})")
                else:
                    print(f"FAIL {level} {stage} {name} {value:g}: not in signoff/pending as {key}")
                    failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
