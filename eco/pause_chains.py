#!/usr/bin/env python3
# ============================================================================
# pause_chains.py : scan chain map with the ECO's new flops
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="chain map of the released layout with the ECO's inserts")
    parser.add_argument("--map", required=True, help="chain map of the released layout")
    parser.add_argument("--changes", required=True, help="change list of the ECO's edit")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = []
    with open(args.map) as handle:
        for line in handle:
            header = re.match(r"^chain (\d+) length (\d+) (.*)$", line.rstrip("\n"))
            if header:
                chains.append({"index": int(header.group(1)), "rest": header.group(3), "flops": []})
            elif line.strip():
                if not chains:
                    sys.exit(f"FAIL pause chains: flop before the first chain header in {args.map}")
                chains[-1]["flops"].append(line.strip())

    inserts = []
    with open(args.changes) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                if len(words) != 4:
                    sys.exit(f"FAIL pause chains: cannot read '{line.strip()}'")
                inserts.append(words[1:])
    if not inserts:
        sys.exit(f"FAIL pause chains: no chain insert in {args.changes}")

    # Each new flop follows its flop and comes before the one that followed it
    for before, new, after in inserts:
        for chain in chains:
            if before in chain["flops"]:
                position = chain["flops"].index(before)
                if position + 1 >= len(chain["flops"]) or chain["flops"][position + 1] != after:
                    sys.exit(f"FAIL pause chains: {after} does not follow {before} in chain {chain['index']}")
                chain["flops"].insert(position + 1, new)
                break
        else:
            sys.exit(f"FAIL pause chains: {before} is on no chain")

    lengths = [len(chain["flops"]) for chain in chains]
    if len(chains) != args.chains:
        sys.exit(f"FAIL pause chains: {len(chains)} chains, target {args.chains}")
    if max(lengths) > min(lengths) * (1 + args.tolerance):
        sys.exit(f"FAIL pause chains: lengths {min(lengths)} to {max(lengths)}, beyond {args.tolerance:.0%}")

    with open(args.out, "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['index']} length {len(chain['flops'])} {chain['rest']}\n")
            for flop in chain["flops"]:
                handle.write(f"  {flop}\n")
    print(f"pass pause chains: {len(inserts)} flops inserted, {len(chains)} chains of {min(lengths)} to "
          f"{max(lengths)} flops")


if __name__ == "__main__":
    main()
