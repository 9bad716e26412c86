#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco1_configs.py    Sign-off configurations and design description of ECO 1
# ----------------------------------------------------------------------------

"""Writes designs/meq_slice_eco1.json, signoff/meq_slice_eco1.toml and signoff/meq_slice_revb_eco1.toml.
The frozen tables' exceptions are the spare flops that each ECO run took, read from its spare record
(build/NAME/eco1_spares.csv), so the configurations are written again after the ECO runs.

The ECO 1 configurations are those of the base top and of revision B with the names, files and frozen table
of the change; everything else (modes, budgets, macros, crossings, scan) is copied from them, so that they
cannot drift apart. Run from the project's root after changing either source; --check exits with 1 where a
written file differs from what would be written.
"""

import json
import re
import sys

SRC = "build/eco1/src"
SPARE_FLOPS_NOTE = "the change's four spare flops, clocked from leaves of the existing tree"

FROZEN = """# ============================================================================
# Frozen base
# ============================================================================

# ECO 1 is a metal-only change on the routed {what}: ports, cells and their places, fill, pins, pin order,
# outline and the clock tree stay, and M8, V8 and M9 keep every shape. Its four spare flops join clock leaves
# of the tree, which adds sinks.
[frozen]
start  = "build/{start}/6_final.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = {flops}
reason = "{note}"

"""


def toml_for(source, name, title, start, what):
    text = open(source).read()
    body = text.split("\n", 4)[4] if text.startswith("# ---") else text
    head, tail = body.split("\n[", 1)
    body = re.sub(r'^name\s*=.*\n', '', head, flags=re.M) + "\n[" + tail
    body = re.sub(r'^design\s*=.*$', f'name     = "{name}"\ndesign   = "designs/meq_slice_eco1.json"', body,
                  count=1, flags=re.M)
    body = re.sub(r'\[files\]\n(?:.*\n)*?\n',
                  f'[files]\nsynth = "build/eco1/synth/1_synth.v"\ndef   = "build/{name}/6_final.def"\n'
                  f'gds   = "build/{name}/6_final.gds"\n\n', body, count=1)
    body = re.sub(r'^# Revision B changes no RTL.*\n', '', body, flags=re.M)
    # Revision B's own frozen table belongs to its pin move: ECO 1 gets its own.
    body = re.sub(r'# =+\n# Frozen base\n# =+\n\n(?:.*\n)*?reason = .*\n\n', '', body)
    frozen = FROZEN.format(what=what, start=start, flops=json.dumps(spare_flops(name)), note=SPARE_FLOPS_NOTE)
    body = body.replace("# ============================================================================\n# Modes",
                        frozen + "# ============================================================================\n# Modes", 1)
    header = (f"# ----------------------------------------------------------------------------\n"
              f"# {name}.toml    {title}\n"
              f"# ----------------------------------------------------------------------------\n\n"
              f"# eco1_configs.py wrote this file from {source}: do not edit by hand.\n")
    return header + body


def spare_flops(name):
    """The spare flops that the ECO's run on this top took, from its spare record."""
    path = f"build/{name}/eco1_spares.csv"
    flops = []
    for line in open(path):
        if line.startswith("#") or line.startswith("instance,"):
            continue
        fields = line.split(",")
        if len(fields) < 2:
            raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
        if fields[1].startswith("SDFH"):
            flops.append(fields[0])
    if len(flops) != 4:
        raise ValueError(f"{path}: {len(flops)} spare flops, not 4")
    return sorted(flops)


def design():
    base = json.load(open("designs/meq_slice.json"))
    base["files"] = [f"{SRC}/{path}" for path in base["files"]]
    bench = base["bench"]
    bench["files"] = [f"{SRC}/{path}" for path in bench["files"]]
    bench["data"] = [f"{SRC}/{path}" for path in bench["data"]]
    bench["plusargs"] = [f"{args} +cases={SRC}/tests/cases" for args in bench["plusargs"]]
    base["spec"] = f"{SRC}/doc/specification.rst"
    base["model"] = f"{SRC}/model/meq_model.py"
    return json.dumps(base, indent=2) + "\n"


def main():
    outputs = {
        "designs/meq_slice_eco1.json": design(),
        "signoff/meq_slice_eco1.toml": toml_for("signoff/meq_slice.toml", "meq_slice_eco1",
                                                "Sign-off configuration of ECO 1 on the base top",
                                                "meq_slice", "base top"),
        "signoff/meq_slice_revb_eco1.toml": toml_for("signoff/meq_slice_revb.toml", "meq_slice_revb_eco1",
                                                     "Sign-off configuration of ECO 1 on the revision B top",
                                                     "meq_slice_revb", "revision B top"),
    }
    check = "--check" in sys.argv[1:]
    status = 0
    for path, text in outputs.items():
        if check:
            try:
                same = open(path).read() == text
            except FileNotFoundError:
                same = False
            if not same:
                print(f"eco1_configs: {path} differs from its generator")
                status = 1
        else:
            with open(path, "w") as out:
                out.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
