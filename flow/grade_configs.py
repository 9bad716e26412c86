#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_configs.py    Sign-off configurations and design descriptions of a speed grade
# ----------------------------------------------------------------------------

"""Writes designs/NAME_1500.json and signoff/NAME_1500.toml for the lane, the correlator and the top of the
1.5 GHz grade, from the base's files.

A grade is the base's design built again at another period: its configurations are the base's with the
grade's locked limits, design descriptions, build folders, partition views and port budgets, and its modes
pass MEQ_GRADE to the constraints, which take the period and budgets from constraints/grades.tcl. Everything
else (bench, macros, crossings, scan) is copied, so that the grade cannot drift from the base. Run from the
project's root after changing a base file; --check exits with 1 where a written file differs from what would
be written, or where a rule below no longer finds its text.
"""

import json
import re
import sys

GRADE = "1500"
PERIOD_NS = 0.666
BASE_PERIOD_NS = 0.709
# Port budgets in ns, base and grade (constraints/grades.tcl; specification, Speed grades)
BUDGETS = {"0.450": "0.423", "0.284": "0.267", "0.320": "0.301"}
LEVELS = {
    "meq_lane": "Sign-off configuration of the lane partition, 1.5 GHz grade",
    "meq_corr": "Sign-off configuration of the correlator partition, 1.5 GHz grade",
    "meq_slice": "Sign-off configuration of the slice top level, 1.5 GHz grade",
}


class RuleMissed(Exception):
    pass


def sub(pattern, replacement, text, what, count=0, flags=re.M):
    new, made = re.subn(pattern, replacement, text, count=count, flags=flags)
    if not made:
        raise RuleMissed(f"no {what}")
    return new


def toml_for(level, title):
    source = f"signoff/{level}.toml"
    text = open(source).read()
    name = f"{level}_{GRADE}"
    body = text.split("\n", 4)[4] if text.startswith("# ---") else text
    body = sub(r'^include\s*=\s*"signoff/' + level + r'\.limits\.toml"',
               f'include = "signoff/{name}.limits.toml"', body, "include line", count=1)
    body = sub(r'^(design\s*=\s*)"designs/' + level + r'\.json"', rf'\1"designs/{name}.json"', body,
               "design line", count=1)
    # Every level's build folder is the grade's, the partitions' views at the top too.
    for base in LEVELS:
        body = body.replace(f"build/{base}/", f"build/{base}_{GRADE}/")
    # Each mode reads the constraints at the grade.
    body = sub(r'^(sdc\s*=\s*\[.*\])$', rf'\1\nvars = {{ MEQ_GRADE = "{GRADE}" }}', body, "mode's sdc line")
    for base, grade in BUDGETS.items():
        body = body.replace(f", {base}]", f", {grade}]")
    body = body.replace("# The top keeps 450 ps of each 709 ps path across its channels",
                        "# The top keeps 423 ps of each 666 ps path across its channels")
    if level == "meq_slice":
        # The partitions' runs at the grade, not the base's, stand for them at the top.
        for part in ("meq_lane", "meq_corr"):
            body = sub(r'^(report = "\$partition_runs/' + part + r')(/report\.json")$', rf'\1_{GRADE}\2', body,
                       f"report line of {part}", count=1)
    for stale in ("0.450", "0.284", "0.320", "709"):
        if stale in body:
            raise RuleMissed(f"a base figure {stale} is left")
    header = (f"# ----------------------------------------------------------------------------\n"
              f"# {name}.toml    {title}\n"
              f"# ----------------------------------------------------------------------------\n\n"
              f"# grade_configs.py wrote this file from {source}: do not edit by hand.\n")
    return header + body


def design(level):
    data = json.load(open(f"designs/{level}.json"))
    found = 0
    for clock in data["clocks"]:
        if clock.get("period_ns") == BASE_PERIOD_NS:
            clock["period_ns"] = PERIOD_NS
            clock["target_ns"] = PERIOD_NS
            found += 1
    if found != 1:
        raise RuleMissed(f"designs/{level}.json has {found} clocks at {BASE_PERIOD_NS} ns, not 1")
    return json.dumps(data, indent=2) + "\n"


def main():
    check = "--check" in sys.argv[1:]
    try:
        outputs = {}
        for level, title in LEVELS.items():
            outputs[f"designs/{level}_{GRADE}.json"] = design(level)
            outputs[f"signoff/{level}_{GRADE}.toml"] = toml_for(level, title)
    except (RuleMissed, OSError, ValueError, KeyError) as error:
        print(f"grade_configs: {error}")
        return 1
    status = 0
    for path, text in outputs.items():
        if check:
            try:
                same = open(path).read() == text
            except FileNotFoundError:
                same = False
            if not same:
                print(f"grade_configs: {path} differs from its generator")
                status = 1
        else:
            with open(path, "w") as out:
                out.write(text)
    if check and not status:
        print(f"grade_configs: {len(outputs)} files as generated")
    return status


if __name__ == "__main__":
    sys.exit(main())
