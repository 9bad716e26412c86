# ----------------------------------------------------------------------------
# chain_plan.py    Planned scan chain lengths as simulator plusargs
# ----------------------------------------------------------------------------

import argparse
import re
import sys

STITCH = re.compile(r"^scan stitch: chain (\d+), (\d+) flops$")
SCAN_FLOP = re.compile(r"^\s*SDFHx\d+_ASAP7_75t_(?:L|R|SL)\s+(\S+)")

# Chains that the slice passes through its partitions, by partition and local chain
SLICE_THROUGH = {"meq_lane": [(lane * 4 + local, local) for lane in range(4) for local in range(4)],
                 "meq_corr": [(16 + local, local) for local in range(4)]}


def stitched(log):
    chains = {}
    with open(log) as text:
        for line in text:
            match = STITCH.match(line.strip())
            if match:
                chains[int(match.group(1))] = int(match.group(2))
    if not chains:
        sys.exit(f"chain_plan: no stitched chain in {log}")
    return chains


# Scan flops of a netlist, and among them the spare cells' flops (spare_*), which join no chain until a
# change brings them into use (Karri-MEQ Specification, section 9.1)
def scan_flops(netlist):
    flops = 0
    spares = 0
    with open(netlist) as text:
        for line in text:
            match = SCAN_FLOP.match(line)
            if match:
                flops += 1
                spares += match.group(1).lstrip("\\").startswith("spare_")
    return flops, spares


# The stitch record must account for every scan flop of the netlist but the spares.
def level_plan(level, log, netlist):
    chains = stitched(log)
    flops, spares = scan_flops(netlist)
    if sum(chains.values()) != flops - spares:
        sys.exit(f"chain_plan: {level} stitched {sum(chains.values())} flops on its chains, "
                 f"its netlist holds {flops}, {spares} of them spares")
    print(f"chain_plan: {level} stitched {sum(chains.values())} flops; {spares} spare flops on no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--log", action="append", required=True, help="LEVEL=place log")
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    logs = dict(entry.split("=", 1) for entry in args.log)
    netlists = dict(entry.split("=", 1) for entry in args.netlist)

    plan = dict(level_plan(args.level, logs[args.level], netlists[args.level]))
    if args.level == "meq_slice":
        for part, pairs in SLICE_THROUGH.items():
            inner = level_plan(part, logs[part], netlists[part])
            for chain, local in pairs:
                plan[chain] = inner[local]

    missing = [chain for chain in range(args.chains) if chain not in plan]
    if missing or len(plan) != args.chains:
        sys.exit(f"chain_plan: {args.level} plan covers chains {sorted(plan)}, expected 0 to {args.chains - 1}")

    with open(args.out, "w") as out:
        for chain in range(args.chains):
            out.write(f"+chain{chain}={plan[chain]}\n")
    print(f"chain_plan: {args.level}, {args.chains} chains, {sum(plan.values())} flops")


if __name__ == "__main__":
    main()
