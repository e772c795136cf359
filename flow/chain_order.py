#!/usr/bin/env python3
# ============================================================================
# chain_order.py : scan chain order traced through the routed netlist
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, read_cells  # noqa: E402

BUFFER_PREFIXES = ("BUF", "HB", "CKBUF")
INVERTER_PREFIXES = ("INV", "CKINV")


class ChainError(Exception):
    pass


def is_scan_flop(cell):
    return "SI" in cell.pins and "SE" in cell.pins


def trace_back(netlist, net, start):
    """Source of a scan input or output: a scan flop's output or a port, through buffers and inverters."""
    inversions = 0
    while True:
        source = netlist.driver.get(net)
        if source is None:
            raise ChainError(f"net {net} before {start} has no driver")
        if source[0] == "port":
            return ("port", source[1]), inversions
        if source[0] == "assign":
            net = source[1]
            continue
        instance, pin = source[1], source[2]
        cell = netlist.cell_of(instance)
        if is_scan_flop(cell):
            if pin == "QN":
                inversions += 1
            elif pin != "Q":
                raise ChainError(f"{start} is fed from pin {pin} of scan flop {instance}")
            return ("flop", instance), inversions
        inputs = cell.inputs()
        if len(inputs) != 1 or len(cell.outputs()) != 1:
            raise ChainError(f"{start} is fed through {cell.name} {instance}, not a buffer or inverter")
        if cell.name.startswith(INVERTER_PREFIXES):
            inversions += 1
        elif not cell.name.startswith(BUFFER_PREFIXES):
            raise ChainError(f"{start} is fed through {cell.name} {instance}, not a buffer or inverter")
        net = netlist.net_of(instance, inputs[0])


def tie_of(netlist, net):
    """Tie cell that drives a net, or None."""
    source = netlist.driver.get(net)
    if source is None or source[0] != "instance":
        return None
    cell = netlist.cell_of(source[1])
    return cell.name if cell.name.startswith(("TIEHI", "TIELO")) else None


def check_spares(netlist, spares):
    """Spare scan flops join no chain: SE must be tied low and SI tied."""
    for flop in sorted(spares):
        enable = tie_of(netlist, netlist.net_of(flop, "SE"))
        if enable is None or not enable.startswith("TIELO"):
            raise ChainError(f"SE of spare flop {flop} is {'on ' + enable if enable else 'not tied'}, not tied low")
        if tie_of(netlist, netlist.net_of(flop, "SI")) is None:
            raise ChainError(f"SI of spare flop {flop} is not tied")


def read_stitch_map(path):
    chains = {}
    chain = None
    with open(path) as stitch:
        for number, line in enumerate(stitch, 1):
            if not line.strip():
                continue
            header = re.match(r"chain (\d+) length (\d+) in (\S+) out (\S+)", line)
            if header:
                chain = int(header.group(1))
                chains[chain] = {"length": int(header.group(2)), "in": header.group(3),
                                 "out": header.group(4), "flops": []}
            elif line.startswith("  ") and chain is not None:
                chains[chain]["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
            else:
                raise ChainError(f"{path} line {number} not understood: {line.rstrip()}")
    return chains


def bus_bits(netlist, name):
    bits = {}
    for port in netlist.ports:
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", port)
        if match:
            bits[int(match.group(1))] = port
    return bits


def main():
    parser = argparse.ArgumentParser(description="scan chain order from the routed netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--stitch-map", required=True, help="chain map written at scan stitching")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--spare-prefix", help="scan flops whose names start so are spare cells, on no chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, read_cells(args.lef))
        stitched = read_stitch_map(args.stitch_map)

        scan_flops = {name for name, (cell, _) in netlist.instances.items() if is_scan_flop(netlist.cells[cell])}
        # Spare flops are checked apart and left out of the chains; a chain
        # that passes through one then breaks below, as a link of no chain
        spares = {flop for flop in scan_flops if args.spare_prefix and flop.startswith(args.spare_prefix)}
        check_spares(netlist, spares)
        scan_flops -= spares
        scan_inputs = bus_bits(netlist, "scan_in")
        scan_outputs = bus_bits(netlist, "scan_out")
        if len(scan_inputs) != args.chains or sorted(scan_inputs) != sorted(scan_outputs):
            raise ChainError(f"{len(scan_inputs)} scan inputs and {len(scan_outputs)} scan outputs, "
                             f"expected {args.chains} of each")

        # Each scan input's source
        successor = {}
        stage_inversions = {}
        for flop in sorted(scan_flops):
            source, inversions = trace_back(netlist, netlist.net_of(flop, "SI"), f"SI of {flop}")
            if source in successor:
                raise ChainError(f"{source[1]} feeds the scan inputs of {successor[source]} and {flop}")
            successor[source] = flop
            stage_inversions[flop] = inversions

        # Chains from each input port to its output port
        chains = []
        placed = set()
        for index in sorted(scan_inputs):
            flops = []
            inversions = 0
            source = ("port", scan_inputs[index])
            while source in successor:
                flop = successor.pop(source)
                if flop in placed:
                    raise ChainError(f"{flop} is reached twice")
                placed.add(flop)
                flops.append(flop)
                inversions += stage_inversions[flop]
                source = ("flop", flop)
            end, end_inversions = trace_back(netlist, scan_outputs[index], scan_outputs[index])
            if not flops or end != ("flop", flops[-1]):
                raise ChainError(f"{scan_outputs[index]} is fed from {end[1]}, not from the last flop of chain {index}")
            # The path to the output port adds the last flop's output and its inverters
            inversions += end_inversions
            chains.append((index, flops, inversions % 2 == 1))

        if successor:
            loose = ", ".join(f"{source[1]} -> {flop}" for source, flop in list(successor.items())[:5])
            raise ChainError(f"{len(successor)} scan links belong to no chain: {loose}")
        if placed != scan_flops:
            raise ChainError(f"{len(scan_flops - placed)} scan flops are on no chain")

        # Lengths and agreement with the stitching map
        lengths = [len(flops) for _, flops, _ in chains]
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > args.tolerance:
            raise ChainError(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {args.tolerance:.0%}")
        if sorted(stitched) != [index for index, _, _ in chains]:
            raise ChainError(f"the stitching map holds chains {sorted(stitched)}")
        for index, flops, _ in chains:
            entry = stitched[index]
            if entry["length"] != len(flops) or entry["flops"] != flops:
                raise ChainError(f"chain {index}: routed netlist has {len(flops)} flops, stitching map "
                                 f"{entry['length']} ({len(entry['flops'])} listed), or the order differs")
            if entry["in"] != scan_inputs[index] or entry["out"] != scan_outputs[index]:
                raise ChainError(f"chain {index}: stitching map names {entry['in']} and {entry['out']}")
    except (OSError, NetlistError, ChainError) as error:
        print(f"FAIL chain order: {error}")
        return 1

    temporary = args.out + ".tmp"
    with open(temporary, "w") as out:
        out.write(f"# Scan chains of {netlist.name}, traced through {args.netlist}\n")
        out.write("# Each chain lists its flops from the scan input to the scan output. Shift with\n")
        out.write("# test_mode and scan_en at 1. An inverted chain delivers the complement of the bit shifted in.\n")
        for index, flops, inverted in chains:
            out.write(f"\nchain {index} in {scan_inputs[index]} out {scan_outputs[index]} flops {len(flops)} "
                      f"output {'inverted' if inverted else 'true'}\n")
            for flop in flops:
                out.write(f"{flop}\n")
        if spares:
            out.write(f"\n# {len(spares)} spare scan flops ({args.spare_prefix}*) are on no chain, with SE tied low "
                      f"and SI tied\n")
    os.replace(temporary, args.out)

    for index, flops, inverted in chains:
        print(f"figure chain {index}: {len(flops)} flops, output {'inverted' if inverted else 'true'}")
    print(f"pass chain order: {len(chains)} chains, {len(placed)} scan flops, lengths {min(lengths)} to "
          f"{max(lengths)}, the stitching map's order; {len(spares)} spare flops on no chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
