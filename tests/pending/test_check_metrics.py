#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_check_metrics.py    Flow gate verdicts on set figures
# ----------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
GATE = os.path.join(HERE, "..", "..", "flow", "check_metrics.py")
STAGES = ["4_place", "5_groute", "6_cts", "7_route"]

CLEAN = {"setup_wns_ps": 5.0, "hold_wns_ps": 2.0, "overflow": 0, "drc": 0}


def run_gate(changes, rows):
    with tempfile.TemporaryDirectory() as build:
        for stage in STAGES:
            figures = dict(CLEAN)
            figures.update(changes.get(stage, {}))
            os.makedirs(os.path.join(build, "meq_slice"), exist_ok=True)
            with open(os.path.join(build, "meq_slice", f"{stage}.metrics"), "w") as handle:
                for name, value in figures.items():
                    handle.write(f"{name} {value}\n")
        pending = os.path.join(build, "pending")
        with open(pending, "w") as handle:
            handle.write("".join(f"{key} {text}\n" for key, text in rows.items()))
        result = subprocess.run([sys.executable, GATE, build, "meq_slice"], capture_output=True, text=True,
                                env=dict(os.environ, PENDING=pending))
        return result.returncode, result.stdout


CASES = [
    ("clean figures", {}, {}, 0),
    ("unlisted overflow", {"5_groute": {"overflow": 2}}, {}, 1),
    ("overflow at its row", {"5_groute": {"overflow": 2}},
     {"flow_meq_slice_5_groute_overflow": "2 edges in the south channel"}, 0),
    ("overflow over its row", {"5_groute": {"overflow": 3}},
     {"flow_meq_slice_5_groute_overflow": "2 edges in the south channel"}, 1),
    ("slack better than its row", {"5_groute": {"setup_wns_ps": -20.0}},
     {"flow_meq_slice_5_groute_setup_wns_ps": "-33.9 ps on global routes"}, 0),
    ("slack worse than its row", {"5_groute": {"setup_wns_ps": -34.0}},
     {"flow_meq_slice_5_groute_setup_wns_ps": "-33.9 ps on global routes"}, 1),
    ("row without its figure", {"7_route": {"overflow": 1}},
     {"flow_meq_slice_7_route_overflow": "edges in the south channel"}, 1),
]


def main():
    wrong = 0
    for name, changes, rows, want in CASES:
        code, output = run_gate(changes, rows)
        verdict = "ok   " if code == want else "WRONG"
        wrong += code != want
        lines = [line for line in output.splitlines() if not line.startswith("pass")]
        print(f"{verdict} {name}: exit {code}, wanted {want}; {' | '.join(lines) or 'all pass'}")
    if wrong:
        print(f"GATE FAIL: {wrong} wrong verdicts")
        return 1
    print("GATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
