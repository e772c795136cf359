#!/usr/bin/env python3
# ============================================================================
# pause_design.py : design.json of the patched sources
# ============================================================================

import argparse
import json
import os
import sys


def moved(path, src):
    target = os.path.join(src, path)
    if not os.path.exists(target):
        sys.exit(f"FAIL pause_design: {target} is missing after the patches")
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--src", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # RTL, bench and reference model from the copies
    design["files"] = [moved(path, args.src) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.src) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.src)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
