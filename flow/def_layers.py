#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_layers.py    Layers whose shapes differ between two routed DEFs
# ----------------------------------------------------------------------------

"""Compares the start and the result of a metal-only ECO, DEF against DEF.

Every wire segment, via and patch of the NETS and SPECIALNETS sections is taken with its net, and the layers
on which the two DEFs differ are listed: those are the masks that the change remakes. Vias count on their
cut layer (from the DEF's own VIAS section or the technology LEF given with --lef), their metal enclosures on
the metals. COMPONENTS are compared too (master, place, orientation): a metal-only change leaves them all.
Exits with 1 on a line it cannot read, an unknown via or a missing file; 0 otherwise, whatever changed.
"""

import argparse
import re
import sys
from collections import defaultdict

TECH_LEF = "/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef"


def lef_vias(path):
    """Via name -> list of layers, from the LEF's VIA blocks."""
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = []
        elif words[0] == "END" and name and len(words) >= 2 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            vias[name].append(words[1])
    return vias


def read_def(path):
    """Returns (components, shapes, vias) of a DEF."""
    text = open(path).read()
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|NETS|SPECIALNETS|VIAS) (\d+) ;(.*?)^END \1", text, re.S | re.M):
        sections[match.group(1)] = match.group(3)

    vias = {}
    for block in sections.get("VIAS", "").split(";"):
        words = block.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = []
        if "+ LAYERS" in block:
            i = words.index("LAYERS")
            layers = words[i + 1:i + 4]
        for i, word in enumerate(words):
            if word == "RECT" and i + 1 < len(words):
                layers.append(words[i + 1])
        vias[words[1]] = sorted(set(layers))

    components = {}
    for block in sections.get("COMPONENTS", "").split(";"):
        words = block.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        components[words[1]] = (words[2], place.groups() if place else None)

    shapes = defaultdict(set)
    for section in ("NETS", "SPECIALNETS"):
        for block in sections.get(section, "").split(";"):
            words = block.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", block)[1:]:
                piece = re.sub(r"\+ (SHAPE \S+|MASK \d+|STYLE \d+)", " ", piece)
                tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                rest = tokens[1:]
                # The piece ends where the next keyword of the net's statement begins.
                for stop, word in enumerate(rest):
                    if word == "+":
                        rest = rest[:stop]
                        break
                points = []
                i = 0
                while i < len(rest):
                    word = rest[i]
                    if word == "(":
                        close = rest.index(")", i)
                        points.append(tuple(rest[i + 1:close]))
                        i = close + 1
                    elif word == "RECT":
                        close = rest.index(")", i)
                        shapes[(layer, "rect")].add((section, net, tuple(rest[i + 2:close]), tuple(points[-1:])))
                        i = close + 1
                    elif word == "MASK":
                        i += 2
                    elif re.match(r"^-?\d+$", word):
                        i += 1
                    elif word in ("DO", "BY", "STEP"):
                        i += 1
                    elif word == "*":
                        i += 1
                    else:
                        shapes[("via", word)].add((section, net, tuple(points[-1:])))
                        i += 1
                if len(points) >= 2 or (len(points) == 1 and not any(w == "RECT" for w in rest)):
                    shapes[(layer, "wire")].add((section, net, tuple(points)))
    return components, shapes, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--lef", default=TECH_LEF)
    args = parser.parse_args()

    tech_vias = lef_vias(args.lef)
    start_cells, start_shapes, start_vias = read_def(args.start)
    final_cells, final_shapes, final_vias = read_def(args.result)
    via_layers = dict(tech_vias)
    via_layers.update(start_vias)
    via_layers.update(final_vias)

    changed = defaultdict(set)
    for key in set(start_shapes) | set(final_shapes):
        differ = start_shapes.get(key, set()) ^ final_shapes.get(key, set())
        if not differ:
            continue
        kind, name = key
        if kind == "via":
            if name not in via_layers:
                print(f"def_layers: via {name} is defined nowhere", file=sys.stderr)
                return 1
            layers = via_layers[name]
        else:
            layers = [kind]
        for layer in layers:
            changed[layer].update(item[1] for item in differ)

    moved = [name for name in set(start_cells) | set(final_cells) if start_cells.get(name) != final_cells.get(name)]

    order = lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer.startswith("V"))
    print(f"# def_layers.py compared {args.start} with {args.result}")
    print(f"components: {len(start_cells)} at the start, {len(final_cells)} in the result, {len(moved)} differ")
    for name in sorted(moved)[:20]:
        print(f"  component {name}: {start_cells.get(name)} -> {final_cells.get(name)}")
    print(f"layers changed: {' '.join(sorted(changed, key=order)) or 'none'}")
    for layer in sorted(changed, key=order):
        nets = sorted(changed[layer])
        print(f"  {layer}: {len(nets)} nets: {' '.join(nets[:12])}{' ...' if len(nets) > 12 else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
