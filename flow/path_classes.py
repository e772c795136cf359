#!/usr/bin/env python3
"""Endpoints of a routed layout grouped by path class.

Reads the lists that flow/endpoints.tcl writes (one per mode and check) and
prints, for each class, the worst slack, the total negative slack and the
endpoints under zero. A path belongs to the first class whose rule matches:

  axi domain        either end clocked by axi_clk
  port <group>      a start or end at a port, by the port's prefix
  fence compare     from the fence's header or tag registers
  copy buffer       to or from a copy-buffer macro (the north-south buses and
                    the collar muxes on their inputs)
  held queue read   from a held-queue macro (the read into replay)
  held queue write  to a held-queue macro
  descriptor macros to or from a descriptor macro
  logic <unit>      every other path, by the unit of its endpoint

Any line that is not a summary or a path stops the script.
"""

import argparse
import re
import sys

PORT_GROUPS = [("acc_", "access"), ("mmu_", "mmu"), ("tiera_", "tier a"), ("tierb_", "tier b"),
               ("desc_", "descriptor"), ("s_axi_", "axi4-lite")]


def port_group(name):
    for prefix, group in PORT_GROUPS:
        if name.startswith(prefix):
            return "port " + group
    return "port other"


def is_port(pin):
    return "/" not in pin


def classify(start_clock, end_clock, start, end):
    if "axi_clk" in (start_clock, end_clock):
        return "axi domain"
    if is_port(start):
        return port_group(start)
    if is_port(end):
        return port_group(end)
    if re.match(r"fence\.(in_header|active)", start):
        return "fence compare"
    if start.startswith("copy.buffer[") or end.startswith("copy.buffer["):
        return "copy buffer"
    if re.match(r"held_queue\.memory\[\d+\]\.entries\.macro/", start):
        return "held queue read"
    if re.match(r"held_queue\.memory\[\d+\]\.entries\.macro/", end):
        return "held queue write"
    if start.startswith("desc_queue.bank[") or end.startswith("desc_queue.bank["):
        return "descriptor macros"
    return "logic " + re.split(r"[.\[/$]", end)[0]


def read_list(path):
    summary = None
    paths = []
    with open(path) as fd:
        for number, line in enumerate(fd, 1):
            fields = line.split()
            if fields[:1] == ["summary"] and len(fields) == 6:
                summary = {"check": fields[1], "corner": fields[2], "wns": float(fields[3]),
                           "tns": float(fields[4]), "failing": int(fields[5])}
            elif fields[:1] == ["path"] and len(fields) == 6:
                paths.append((float(fields[1]), fields[2], fields[3], fields[4], fields[5]))
            else:
                sys.exit(f"FAIL path_classes: {path} line {number} not read: {line.rstrip()}")
    if summary is None:
        sys.exit(f"FAIL path_classes: {path} has no summary line")
    return summary, paths


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lists", nargs="+", help="MODE=FILE, a list from endpoints.tcl")
    parser.add_argument("--limit", type=float, required=True, help="slack in ps under which the lists hold every endpoint")
    args = parser.parse_args()

    print(f"{'mode':6} {'check':6} {'corner':6} {'class':22} {'worst_ps':>9} {'tns_ps':>9} {'under_0':>8} "
          f"{'under_lim':>9}")
    for item in args.lists:
        mode, path = item.split("=", 1)
        summary, paths = read_list(path)
        under = sum(1 for slack, *_ in paths if slack < 0)
        if under != summary["failing"]:
            sys.exit(f"FAIL path_classes: {path} lists {under} endpoints under zero, its summary {summary['failing']}")
        classes = {}
        for slack, start_clock, end_clock, start, end in paths:
            name = classify(start_clock, end_clock, start, end)
            entry = classes.setdefault(name, [slack, 0.0, 0, 0])
            entry[0] = min(entry[0], slack)
            entry[1] += min(slack, 0.0)
            entry[2] += slack < 0
            entry[3] += 1
        head = f"{mode:6} {summary['check']:6} {summary['corner']:6}"
        print(f"{head} {'all':22} {summary['wns']:9.1f} {summary['tns']:9.1f} {summary['failing']:8d} {len(paths):9d}")
        for name, (worst, tns, failing, listed) in sorted(classes.items(), key=lambda item: item[1][0]):
            print(f"{head} {name:22} {worst:9.1f} {tns:9.1f} {failing:8d} {listed:9d}")
        print(f"{head} {'(limit)':22} {args.limit:9.1f}")


if __name__ == "__main__":
    main()
