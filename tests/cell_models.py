#!/usr/bin/env python3
# ============================================================================
# cell_models.py : four-state cell models from the kit's Liberty
# ============================================================================

import argparse
import gzip
import re
import sys

# Clock to output of every register, so that a zero-delay clock tree cannot race
CLOCK_TO_OUTPUT_NS = 0.010


class ModelError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def cells_of_netlist(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", line)
            if match:
                names.add(match.group(1))
    return names


def cell_texts(paths, wanted):
    """Text of each wanted cell group, from the first library that holds it."""
    texts = {}
    for path in paths:
        with open_text(path) as handle:
            name = None
            depth = 0
            lines = []
            for line in handle:
                if name is None:
                    match = re.match(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
                    if match and match.group(1) in wanted and match.group(1) not in texts:
                        name = match.group(1)
                        depth = 0
                        lines = []
                if name is not None:
                    lines.append(line)
                    depth += line.count("{") - line.count("}")
                    if depth == 0:
                        texts[name] = "".join(lines)
                        name = None
    return texts


def groups(text, kind):
    """(argument, body) of every group of one kind, nested groups included."""
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth > 0:
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        found.append((match.group(1).strip().strip('"'), text[match.end():position - 1]))
    return found


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def own_attribute(body, name):
    """An attribute of this group alone, not of the groups inside it."""
    flat = re.sub(r"\{[^{}]*\}", "", body)
    while re.search(r"\{[^{}]*\}", flat):
        flat = re.sub(r"\{[^{}]*\}", "", flat)
    return attribute(flat, name)


def expression(text, cell):
    """A Liberty Boolean function as a Verilog expression."""
    tokens = re.findall(r"\w+|[!*+^&|()']|\S", text)
    result = []
    previous = None
    for token in tokens:
        operand_start = re.fullmatch(r"\w+", token) or token in ("(", "!")
        if operand_start and previous is not None and (re.fullmatch(r"\w+", previous) or previous == ")"):
            result.append("&")
        if token == "!":
            result.append("~")
        elif token in ("*", "&"):
            result.append("&")
        elif token in ("+", "|"):
            result.append("|")
        elif token in ("^", "(", ")"):
            result.append(token)
        elif token in ("0", "1"):
            result.append("1'b" + token)
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            result.append(token)
        else:
            raise ModelError(f"{cell}: cannot read '{token}' in function {text}")
        previous = token
    text = " ".join(result)
    return text.replace("~ ", "~").replace("( ", "(").replace(" )", ")")


def clock_gate_model(name, text, inputs, outputs):
    """Latch on the low clock phase, as the cell's state table gives it."""
    tables = groups(text, "statetable")
    if len(tables) != 1 or [word.strip(' "') for word in tables[0][0].split(",")] != ["CLK ENA SE", "IQ"]:
        raise ModelError(f"{name}: unexpected state table")
    rows = re.sub(r"[\\\s]", " ", attribute(tables[0][1], "table")).split(",")
    behaviour = {}
    for row in rows:
        fields = row.split(":")
        if len(fields) != 3:
            raise ModelError(f"{name}: cannot read state table row '{row}'")
        behaviour[tuple(fields[0].split())] = fields[2].strip()
    for enable in "LH":
        for test in "LH":
            expected = "H" if "H" in (enable, test) else "L"
            if behaviour.get(("L", enable, test)) != expected:
                raise ModelError(f"{name}: state table is not a low-phase latch of ENA or SE")
    if behaviour.get(("H", "-", "-")) != "N":
        raise ModelError(f"{name}: state table does not hold while CLK is high")
    output = outputs[0][0]
    if re.sub(r"\s", "", outputs[0][1]) != "CLK&IQ":
        raise ModelError(f"{name}: gated output is {outputs[0][1]}")
    lines = [f"module {name} (", *[f"  input  {pin}," for pin in inputs], f"  output {output}", ");", "",
             "  reg IQ;", "",
             "  always @*", "    if (CLK === 1'b0)", "      IQ = ENA | SE;", "",
             f"  assign {output} = CLK & IQ;", "", "endmodule", ""]
    return "\n".join(lines)


def cell_model(name, text):
    inputs = []
    outputs = []
    for pin, body in groups(text, "pin"):
        direction = own_attribute(body, "direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            function = own_attribute(body, "function") or own_attribute(body, "state_function")
            if function is None:
                raise ModelError(f"{name}: output {pin} has no function")
            outputs.append((pin, function))
        elif direction != "internal":
            raise ModelError(f"{name}: pin {pin} has direction {direction}")
    if not outputs:
        raise ModelError(f"{name}: no output with a function")

    if attribute(text, "clock_gating_integrated_cell"):
        return clock_gate_model(name, text, inputs, outputs)
    if groups(text, "latch") or groups(text, "statetable"):
        raise ModelError(f"{name}: latches have no model here")

    lines = [f"module {name} (", *[f"  input  {pin}," for pin in inputs]]
    lines += [f"  output {pin}," for pin, _ in outputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    flops = groups(text, "ff")
    if len(flops) > 1:
        raise ModelError(f"{name}: more than one ff group")
    for states, body in flops:
        for unsupported in ("clear", "preset"):
            if attribute(body, unsupported):
                raise ModelError(f"{name}: {unsupported} is not modelled")
        state, complement = [word.strip() for word in states.split(",")]
        clock = attribute(body, "clocked_on").strip()
        edge = "posedge"
        if clock.startswith("!"):
            edge = "negedge"
            clock = clock[1:].strip()
        if not re.fullmatch(r"\w+", clock):
            raise ModelError(f"{name}: clock {clock}")
        lines += [f"  reg {state};", "",
                  f"  always @({edge} {clock})",
                  f"    {state} <= #{CLOCK_TO_OUTPUT_NS} {expression(attribute(body, 'next_state'), name)};", "",
                  f"  wire {complement} = ~{state};", ""]
    for pin, function in outputs:
        lines.append(f"  assign {pin} = {expression(function, name)};")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="four-state cell models from Liberty")
    parser.add_argument("--netlist", action="append", default=[], help="models for the cells it instantiates")
    parser.add_argument("--cell", action="append", default=[], help="a cell by name")
    parser.add_argument("--out", required=True)
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    wanted = set(arguments.cell)
    for netlist in arguments.netlist:
        wanted |= cells_of_netlist(netlist)
    texts = cell_texts(arguments.libraries, wanted)
    missing = sorted(wanted - set(texts))
    if missing:
        print(f"FAIL cell models: no Liberty for {' '.join(missing)}")
        return 1

    try:
        models = [cell_model(name, texts[name]) for name in sorted(texts)]
    except ModelError as error:
        print(f"FAIL cell models: {error}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n".join(models))
    print(f"pass cell models: {len(models)} cells written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
