#!/usr/bin/env python3
# ============================================================================
# pause_patch.py : functional patch from the patched synthesis
# ============================================================================

import argparse
import copy
import concurrent.futures
import hashlib
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from netlist import Netlist, NetlistError, read_cells  # noqa: E402
from cell_models import ModelError, attribute, cell_texts, expression, groups, own_attribute  # noqa: E402

# Random patterns a net carries; the final netlist is proved equal afterwards
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

# Segments of patterns: a leaf is the AND or OR of this many random words
SEGMENT_BIASES = [("and", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3), ("and", 5), ("or", 5), ("and", 1)]

# Static pins held in functional mode
HELD = {"scan_en": 0, "test_mode": 0}

# Outputs that scan insertion drives; the RTL ties them low
SCAN_OUTPUTS = ("scan_out",)


class PatchError(Exception):
    pass


def register_base(name):
    """A register's RTL name, without the cell kind that synthesis appends."""
    return name.split("$")[0]


def random_word(key, seed=""):
    """Patterns for one leaf, in segments of a different chance of a 1, so that wide decodes and
    their complements are both reached."""
    segment = PATTERNS // len(SEGMENT_BIASES)
    word = 0
    for index, (joined, count) in enumerate(SEGMENT_BIASES):
        parts = []
        for draw in range(count):
            digest = b"".join(hashlib.sha256(f"{seed}{key}/{index}/{draw}/{block}".encode()).digest()
                              for block in range(segment // 256))
            parts.append(int.from_bytes(digest, "little"))
        value = parts[0]
        for part in parts[1:]:
            value = (value & part) if joined == "and" else (value | part)
        word |= (value & ((1 << segment) - 1)) << (index * segment)
    return word & MASK


def compile_function(text, cell):
    code = expression(text, cell).replace("1'b1", "MASK").replace("1'b0", "0")
    return code


def smt_expression(text, scope):
    """A cell function, with ~ & ^ | over pin names, as an SMT-LIB term."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace("~", " ~ ").replace("&", " & ") \
        .replace("|", " | ").replace("^", " ^ ").split()
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "~":
            return f"(not {unary()})"
        if token == "(":
            term = either()
            take()
            return term
        if token == "MASK":
            return "true"
        if token == "0":
            return "false"
        return scope[token]

    def chain(lower, symbol, operator):
        def parse():
            terms = [lower()]
            while peek() == symbol:
                take()
                terms.append(lower())
            return terms[0] if len(terms) == 1 else f"({operator} {' '.join(terms)})"
        return parse

    both = chain(unary, "&", "and")
    differs = chain(both, "^", "xor")
    either = chain(differs, "|", "or")
    return either()


def cone_walk(netlist, net, memo, leaf, combine):
    """The value of a net, its cone first: leaf() gives a value where the walk stops, and combine()
    makes one from a driver whose inputs are all in memo."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        known = leaf(current)
        if known is not None:
            memo[current] = known
            stack.pop()
            continue
        source = netlist.driver[current]
        if source[0] == "assign":
            inputs = [source[1]]
        else:
            cell, connections = netlist.instances[source[1]]
            inputs = [connections[pin] for pin in netlist.cells[cell].inputs() if pin in connections]
        missing = [item for item in inputs if item not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[current] = combine(current, source)
        stack.pop()
    return memo[net]


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
class Library:
    def __init__(self, liberty_paths, wanted):
        texts = cell_texts(liberty_paths, wanted)
        self.kinds = {}
        self.outputs = {}
        self.next_state = {}
        self.states = {}
        self.texts = {}
        for name in wanted:
            text = texts.get(name)
            if text is None:
                self.kinds[name] = "macro"
                continue
            if attribute(text, "clock_gating_integrated_cell"):
                self.kinds[name] = "clock_gate"
                continue
            functions = {}
            for pin, body in groups(text, "pin"):
                if own_attribute(body, "direction") == "output":
                    function = own_attribute(body, "function")
                    if function is None:
                        raise PatchError(f"{name}: output {pin} has no function")
                    functions[pin] = compile(compile_function(function, name), name, "eval")
                    self.texts[(name, pin)] = compile_function(function, name)
            flops = groups(text, "ff")
            if groups(text, "latch") or len(flops) > 1:
                raise PatchError(f"{name}: no model for this sequential cell")
            if flops:
                states, body = flops[0]
                self.states[name] = [word.strip() for word in states.split(",")]
                self.next_state[name] = compile(compile_function(attribute(body, "next_state"), name), name, "eval")
                self.texts[(name, "next_state")] = compile_function(attribute(body, "next_state"), name)
                self.kinds[name] = "flop"
            elif not functions:
                raise PatchError(f"{name}: no output function")
            else:
                self.kinds[name] = "gate"
            self.outputs[name] = functions


# ----------------------------------------------------------------------------
# Net values of one netlist over random patterns
# ----------------------------------------------------------------------------
class Values:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.values = {}

    def instance_kind(self, name):
        return self.library.kinds[self.netlist.instances[name][0]]

    def pin_values(self, name, pins):
        cell, connections = self.netlist.instances[name]
        return {pin: self.value(connections[pin]) if pin in connections else 0 for pin in pins}

    def source_value(self, net):
        if net.startswith("constant "):
            return MASK if net.endswith("1") else 0
        source = self.netlist.driver.get(net)
        if source is None:
            return random_word(f"undriven:{net}")
        if source[0] == "port":
            return HELD[net] if net in HELD else random_word(f"port:{net}")
        if source[0] == "assign":
            return None
        name, pin = source[1], source[2]
        cell = self.netlist.instances[name][0]
        kind = self.library.kinds[cell]
        if kind == "macro":
            return random_word(f"macro:{name}/{pin}")
        if kind == "clock_gate":
            return random_word(f"clock:{name}")
        if kind == "flop":
            state, complement = self.library.states[cell]
            held = random_word(f"register:{register_base(name)}")
            scope = {state: held, complement: ~held & MASK, "MASK": MASK}
            return eval(self.library.outputs[cell][pin], scope) & MASK
        return None

    def value(self, net):
        return cone_walk(self.netlist, net, self.values, self.source_value, self.combine)

    def combine(self, net, source):
        if source[0] == "assign":
            return self.values[source[1]]
        cell, connections = self.netlist.instances[source[1]]
        scope = {pin: self.values[connections[pin]] if pin in connections else 0
                 for pin in self.netlist.cells[cell].inputs()}
        scope["MASK"] = MASK
        return eval(self.library.outputs[cell][source[2]], scope) & MASK
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            known = self.source_value(current)
            if known is not None:
                self.values[current] = known
                stack.pop()
                continue
            source = self.netlist.driver[current]
            if source[0] == "assign":
                inputs = [source[1]]
            else:
                cell, connections = self.netlist.instances[source[1]]
                inputs = [connections[pin] for pin in self.netlist.cells[cell].inputs() if pin in connections]
            missing = [item for item in inputs if item not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise PatchError(f"combinational loop through {current}")
                stack.extend(missing)
                continue
            if source[0] == "assign":
                self.values[current] = self.values[source[1]]
            else:
                cell, connections = self.netlist.instances[source[1]]
                scope = {pin: self.values[connections[pin]] if pin in connections else 0
                         for pin in self.netlist.cells[cell].inputs()}
                scope["MASK"] = MASK
                self.values[current] = eval(self.library.outputs[cell][source[2]], scope) & MASK
            stack.pop()
        return self.values[net]

    def register_next(self, name):
        cell, connections = self.netlist.instances[name]
        scope = {pin: self.value(connections[pin]) if pin in connections else 0
                 for pin in self.netlist.cells[cell].inputs() if pin != "CLK"}
        scope["MASK"] = MASK
        return eval(self.library.next_state[cell], scope) & MASK

    # Every point the patch must keep: register next states, macro and clock
    # gate inputs, and output ports
    def endpoints(self):
        points = {}
        for name, (cell, connections) in self.netlist.instances.items():
            kind = self.library.kinds[cell]
            if kind == "flop":
                points[("register", register_base(name))] = self.register_next(name)
            elif kind in ("macro", "clock_gate"):
                for pin in self.netlist.cells[cell].inputs():
                    if pin in connections and pin not in ("CLK", "clk"):
                        points[("pin", name, pin)] = self.value(connections[pin])
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not port.startswith(SCAN_OUTPUTS):
                points[("port", port)] = self.value(port)
        return points


# ----------------------------------------------------------------------------
# Exact comparison of two cones with an SMT solver
# ----------------------------------------------------------------------------
def symbol(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


class ConeWriter:
    """SMT definitions of the cone behind a net, cut where cut() names a shared leaf."""
    def __init__(self, netlist, library, prefix, cut):
        self.netlist = netlist
        self.library = library
        self.prefix = prefix
        self.cut = cut
        self.names = {}
        self.lines = []
        self.leaves = set()

    def leaf(self, name):
        self.leaves.add(name)
        return name

    def source_term(self, net):
        if net.startswith("constant "):
            return "true" if net.endswith("1") else "false"
        shared = self.cut(net)
        if shared is not None:
            return self.leaf(symbol(shared))
        source = self.netlist.driver.get(net)
        if source is None:
            return self.leaf(symbol(f"undriven:{net}"))
        if source[0] == "port":
            if net in HELD:
                return "true" if HELD[net] else "false"
            return self.leaf(symbol(f"port:{net}"))
        if source[0] == "assign":
            return None
        name, pin = source[1], source[2]
        cell = self.netlist.instances[name][0]
        kind = self.library.kinds[cell]
        if kind == "macro":
            return self.leaf(symbol(f"macro:{name}/{pin}"))
        if kind == "clock_gate":
            return self.leaf(symbol(f"clock:{name}"))
        if kind == "flop":
            state, complement = self.library.states[cell]
            held = self.leaf(symbol(f"register:{register_base(name)}"))
            return smt_expression(self.library.texts[(cell, pin)], {state: held, complement: f"(not {held})"})
        return None

    def term(self, net):
        return cone_walk(self.netlist, net, self.names, self.source_term, self.define)

    def define(self, net, source):
        if source[0] == "assign":
            body = self.names[source[1]]
        else:
            cell, connections = self.netlist.instances[source[1]]
            scope = {pin: self.names[connections[pin]] if pin in connections else "false"
                     for pin in self.netlist.cells[cell].inputs()}
            body = smt_expression(self.library.texts[(cell, source[2])], scope)
        name = f"{self.prefix}{len(self.names)}"
        self.lines.append(f"(define-fun {name} () Bool {body})")
        return name

    def register_next(self, instance):
        cell, connections = self.netlist.instances[instance]
        scope = {pin: self.term(connections[pin]) if pin in connections else "false"
                 for pin in self.netlist.cells[cell].inputs() if pin != "CLK"}
        return smt_expression(self.library.texts[(cell, "next_state")], scope)


def miter(first, second):
    """An SMT problem that is unsatisfiable when the two writers' terms always agree."""
    first_writer, first_term = first
    second_writer, second_term = second
    leaves = sorted(first_writer.leaves | second_writer.leaves)
    text = ["(set-logic QF_UF)"]
    text += [f"(declare-const {leaf} Bool)" for leaf in leaves]
    text += first_writer.lines + second_writer.lines
    text += [f"(assert (not (= {first_term} {second_term})))", "(check-sat)", ""]
    return "\n".join(text)


def equal_exactly(problem, solver):
    result = subprocess.run([solver, "-in", "-smt2"], input=problem, capture_output=True, text=True, timeout=600)
    answer = result.stdout.strip()
    if answer == "unsat":
        return True
    if answer == "sat":
        return False
    raise PatchError(f"the solver gave no answer: {answer or result.stderr.strip()[:200]}")


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self, release, patched, library, release_values, patched_values):
        self.release = release
        self.patched = patched
        self.library = library
        self.release_values = release_values
        self.patched_values = patched_values
        self.by_value = {}
        self.mapped = {}
        self.new_cells = []
        self.new_flops = []
        self.new_nets = []
        self.reused = 0
        self.release_bases = {register_base(name) for name in release.instances}
        self.taint = {}
        self.proofs = 0
        self.solver = "z3"

    def index_release(self):
        for net in list(self.release.driver) + [net for net in self.release.loads if net not in self.release.driver]:
            if net.startswith("constant "):
                continue
            value = self.release_values.value(net)
            self.by_value.setdefault(value, []).append(net)

    def preferred(self, nets):
        """A logic net over a buffer's copy, so the patch taps the original driver."""
        def rank(net):
            source = self.release.driver.get(net)
            if source is None or source[0] != "instance":
                return (1, net)
            cell = self.release.instances[source[1]][0]
            buffered = cell.startswith(("BUF", "HB")) or source[1].startswith("hold")
            return (2 if buffered else 0, net)
        return sorted(nets, key=rank)[0]

    def matched(self, net):
        value = self.patched_values.value(net)
        return value in self.by_value or (~value & MASK) in self.by_value

    def tainted(self, net):
        """A net of the patched netlist that new logic or a new register reaches, or that has no match."""
        return cone_walk(self.patched, net, self.taint, self.taint_leaf, self.taint_combine)

    def taint_leaf(self, net):
        if net.startswith("constant "):
            return False
        source = self.patched.driver.get(net)
        if source is None or source[0] == "port":
            return not self.matched(net)
        if source[0] == "assign":
            return None
        cell = self.patched.instances[source[1]][0]
        kind = self.library.kinds[cell]
        if kind == "flop":
            return register_base(source[1]) not in self.release_bases
        if kind != "gate":
            return not self.matched(net)
        return None

    def taint_combine(self, net, source):
        if source[0] == "assign":
            inputs = [source[1]]
        else:
            cell, connections = self.patched.instances[source[1]]
            inputs = [connections[pin] for pin in self.patched.cells[cell].inputs() if pin in connections]
        return (not self.matched(net)) or any(self.taint[item] for item in inputs)

    def same_function(self, net):
        """A match is proved before the release net takes the patched netlist's place."""
        candidate = self.preferred(self.by_value[self.patched_values.value(net)])
        patched_writer = ConeWriter(self.patched, self.library, "p", lambda item: None)
        release_writer = ConeWriter(self.release, self.library, "r", lambda item: None)
        problem = miter((patched_writer, patched_writer.term(net)), (release_writer, release_writer.term(candidate)))
        self.proofs += 1
        return equal_exactly(problem, self.solver)

    def new_net(self):
        name = f"pause_eco_net_{len(self.new_nets)}"
        self.new_nets.append(name)
        return name

    def resolve(self, net):
        """The release net that carries the patched netlist's net, made where none does."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            if current.startswith("constant "):
                self.mapped[current] = current
                stack.pop()
                continue
            value = self.patched_values.value(current)
            source = self.patched.driver.get(current)
            new_register = (source is not None and source[0] == "instance"
                            and register_base(source[1]) not in self.release_bases
                            and self.library.kinds[self.patched.instances[source[1]][0]] == "flop")
            if value in self.by_value and not new_register and self.same_function(current):
                self.mapped[current] = self.preferred(self.by_value[value])
                self.reused += 1
                stack.pop()
                continue
            if source is None or source[0] != "instance":
                raise PatchError(f"net {current} of the patched netlist has no match and no gate to copy")
            name = source[1]
            cell, connections = self.patched.instances[name]
            if self.library.kinds[cell] == "flop":
                output = self.new_net()
                self.mapped[current] = output
                self.new_flops.append({"name": name, "master": cell, "output": output,
                                       "output_pin": source[2], "connections": connections})
                stack.pop()
                continue
            if self.library.kinds[cell] != "gate":
                raise PatchError(f"net {current} is driven by {cell}, which the patch can not copy")
            inputs = [connections[pin] for pin in self.patched.cells[cell].inputs() if pin in connections]
            missing = [item for item in inputs if item not in self.mapped]
            if missing:
                stack.extend(missing)
                continue
            output = self.new_net()
            pins = {pin: self.mapped[connections[pin]] for pin in self.patched.cells[cell].inputs() if pin in connections}
            pins[source[2]] = output
            self.new_cells.append({"name": f"pause_eco_cell_{len(self.new_cells)}", "master": cell, "pins": pins,
                                   "from": name})
            self.mapped[current] = output
            stack.pop()
        return self.mapped[net]


def dead_cells(release, library, removed_loads, added_loads):
    """Gates left with no load once the rewired pins leave their old nets and the new cells
    take their inputs."""
    loads = {net: list(entries) for net, entries in release.loads.items()}
    for net, entry in removed_loads:
        loads[net].remove(entry)
    for net in added_loads:
        loads.setdefault(net, []).append(("patch", net))
    dead = []
    queue = [net for net, _ in removed_loads]
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        source = release.driver.get(net)
        if source is None or source[0] != "instance":
            continue
        name = source[1]
        cell, connections = release.instances[name]
        if library.kinds[cell] != "gate" or name in dead:
            continue
        outputs = [connections[pin] for pin in release.cells[cell].outputs() if pin in connections]
        if any(loads.get(output) for output in outputs):
            continue
        dead.append(name)
        for pin in release.cells[cell].inputs():
            if pin in connections:
                input_net = connections[pin]
                loads[input_net].remove(("instance", name, pin))
                queue.append(input_net)
    return dead


def main():
    parser = argparse.ArgumentParser(description="functional patch of the pause ECO")
    parser.add_argument("--release", required=True, help="routed netlist of the released layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--plant", choices=["lost_rewire"], help="fault case: the proof must fail")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = read_cells(args.lef)
        release = Netlist(args.release, cells)
        patched = Netlist(args.patched, cells)
        for netlist in (release, patched):
            netlist.index()
        wanted = {cell for netlist in (release, patched) for cell, _ in netlist.instances.values()}
        library = Library(args.liberty, wanted)

        release_values = Values(release, library)
        patched_values = Values(patched, library)
        release_points = release_values.endpoints()
        patched_points = patched_values.endpoints()
    except (NetlistError, ModelError, PatchError) as error:
        print(f"FAIL pause patch: {error}")
        return 1

    patch = Patch(release, patched, library, release_values, patched_values)
    patch.index_release()
    release_register = {register_base(name): name for name, (cell, _) in release.instances.items()
                        if library.kinds[cell] == "flop"}
    patched_register = {register_base(name): name for name, (cell, _) in patched.instances.items()
                        if library.kinds[cell] == "flop"}

    # Points that differ on the patterns, and points whose cone holds new logic,
    # which the solver decides
    changed = []
    problems = []
    proved = 0
    try:
        for point in sorted(patched_points):
            if point not in release_points:
                continue
            if patched_points[point] != release_points[point]:
                changed.append(point)
                continue
            if point[0] == "register":
                cell, connections = patched.instances[patched_register[point[1]]]
                nets = [connections[pin] for pin in patched.cells[cell].inputs() if pin != "CLK" and pin in connections]
            elif point[0] == "pin":
                nets = [patched.instances[point[1]][1][point[2]]]
            else:
                nets = [point[1]]
            if not any(patch.tainted(net) for net in nets):
                continue
            patched_writer = ConeWriter(patched, library, "p", lambda net: None)
            release_writer = ConeWriter(release, library, "r", lambda net: None)
            if point[0] == "register":
                patched_term = patched_writer.register_next(patched_register[point[1]])
                release_term = release_writer.register_next(release_register[point[1]])
            elif point[0] == "pin":
                patched_term = patched_writer.term(patched.instances[point[1]][1][point[2]])
                release_term = release_writer.term(release.instances[point[1]][1][point[2]])
            else:
                patched_term = patched_writer.term(point[1])
                release_term = release_writer.term(point[1])
            problems.append((point, miter((patched_writer, patched_term), (release_writer, release_term))))
        with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
            answers = list(pool.map(lambda item: equal_exactly(item[1], args.solver), problems))
        for (point, _), equal in zip(problems, answers):
            if equal:
                proved += 1
            else:
                changed.append(point)
    except (PatchError, subprocess.TimeoutExpired) as error:
        print(f"FAIL pause patch: {error}")
        return 1
    changed.sort()
    print(f"figure points proved unchanged: {proved}")
    print(f"figure points changed: {len(changed)}")
    added = sorted(point for point in patched_points if point not in release_points)
    lost = sorted(point for point in release_points if point not in patched_points)
    lost_registers = [point for point in lost if point[0] == "register"]
    if lost_registers:
        print(f"FAIL pause patch: {len(lost_registers)} registers of the release are not in the patched netlist, "
              f"first {lost_registers[0][1]}")
        return 1
    if any(point[0] != "register" for point in changed):
        print(f"FAIL pause patch: a macro pin or port changes: {[p for p in changed if p[0] != 'register']}")
        return 1

    # Changed registers take their new next state at their D pin
    patch.solver = args.solver
    rewires = []
    removed_loads = []
    try:
        for point in changed:
            name = release_register[point[1]]
            cell, connections = patched.instances[patched_register[point[1]]]
            release_cell, release_connections = release.instances[name]
            if "D" not in connections or "D" not in release_connections:
                raise PatchError(f"register {name} has no D pin")
            net = patch.resolve(connections["D"])
            rewires.append({"instance": name, "pin": "D", "old": release_connections["D"], "new": net})
            removed_loads.append((release_connections["D"], ("instance", name, "D")))

        # New registers, their next states, and every gate behind them
        for point in added:
            if point[0] != "register":
                raise PatchError(f"new point {point} is not a register")
            name = patched_register[point[1]]
            source_net = None
            cell, connections = patched.instances[name]
            for pin in patched.cells[cell].outputs():
                if pin in connections:
                    source_net = connections[pin]
            patch.resolve(source_net)
        done = set()
        while True:
            pending = [flop for flop in patch.new_flops if flop["name"] not in done]
            if not pending:
                break
            for flop in pending:
                flop["d"] = patch.resolve(flop["connections"]["D"])
                flop["clock"] = flop["connections"]["CLK"]
                done.add(flop["name"])
    except PatchError as error:
        print(f"FAIL pause patch: {error}")
        return 1

    # Release registers on the new flops' clock net, for their clock leaf
    for flop in patch.new_flops:
        peers = [name for name, (cell, connections) in patched.instances.items()
                 if library.kinds[cell] == "flop" and connections.get("CLK") == flop["clock"]
                 and register_base(name) in release_register]
        peers = [release_register[register_base(name)] for name in peers]
        if not peers:
            print(f"FAIL pause patch: no released register shares the clock of {flop['name']}")
            return 1
        flop["clock_peers"] = peers
        del flop["connections"]

    added_loads = [net for cell in patch.new_cells for pin, net in cell["pins"].items()
                   if pin in release.cells[cell["master"]].inputs()]
    added_loads += [flop["d"] for flop in patch.new_flops]
    added_loads += [rewire["new"] for rewire in rewires]
    removed = dead_cells(release, library, removed_loads, added_loads)

    # The release with the patch applied must give every changed and new
    # register the patched netlist's next state, proved
    edited = copy.copy(release)
    edited.instances = dict(release.instances)
    for name in removed:
        del edited.instances[name]
    planted = rewires[1:] if args.plant == "lost_rewire" else rewires
    for rewire in planted:
        cell, connections = edited.instances[rewire["instance"]]
        edited.instances[rewire["instance"]] = (cell, dict(connections, **{rewire["pin"]: rewire["new"]}))
    for cell in patch.new_cells:
        edited.instances[cell["name"]] = (cell["master"], dict(cell["pins"]))
    for flop in patch.new_flops:
        edited.instances[flop["name"]] = (flop["master"], {"D": flop["d"], flop["output_pin"]: flop["output"],
                                                           "CLK": "clock:" + flop["clock"]})
    edited.index()
    failures = []
    checks = [release_register[point[1]] for point in changed] + [flop["name"] for flop in patch.new_flops]
    problems = []
    for name in checks:
        patched_name = patched_register[register_base(name)]
        edited_writer = ConeWriter(edited, library, "e", lambda net: None)
        patched_writer = ConeWriter(patched, library, "p", lambda net: None)
        problems.append((name, miter((edited_writer, edited_writer.register_next(name)),
                                     (patched_writer, patched_writer.register_next(patched_name)))))
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        answers = list(pool.map(lambda item: equal_exactly(item[1], args.solver), problems))
    failures = [name for (name, _), equal in zip(problems, answers) if not equal]
    if failures:
        print(f"FAIL pause patch: {len(failures)} registers of the patched release differ from the patched "
              f"netlist, first {failures[0]}")
        return 1
    print(f"pass pause patch: the patched release gives all {len(checks)} changed and new registers their new "
          f"next state, proved")

    os.makedirs(args.out, exist_ok=True)
    result = {"changed_registers": [point[1] for point in changed],
              "new_registers": [flop["name"] for flop in patch.new_flops],
              "cells": patch.new_cells, "flops": patch.new_flops, "nets": patch.new_nets,
              "rewires": rewires, "removed": removed}
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump(result, handle, indent=1)

    # The same patch as Tcl lists, one edit a line, for the layout step
    def braced(items):
        return " ".join("{" + item + "}" for item in items)

    with open(os.path.join(args.out, "patch.txt"), "w") as listing:
        for net in patch.new_nets:
            listing.write(f"net {braced([net])}\n")
        for cell in patch.new_cells:
            pins = [item for pin, net in sorted(cell["pins"].items()) for item in (pin, net)]
            listing.write(f"cell {braced([cell['name'], cell['master']] + pins)}\n")
        for flop in patch.new_flops:
            listing.write(f"flop {braced([flop['name'], flop['master'], flop['d'], flop['output']] + flop['clock_peers'])}\n")
        for rewire in rewires:
            listing.write(f"rewire {braced([rewire['instance'], rewire['pin'], rewire['new']])}\n")
        for name in removed:
            listing.write(f"remove {braced([name])}\n")

    with open(os.path.join(args.out, "cones.rpt"), "w") as report:
        rows = [("changed registers", len(changed)), ("new registers", len(patch.new_flops)),
                ("gates copied", len(patch.new_cells)), ("release nets reused", patch.reused),
                ("release gates removed", len(removed)), ("nets made", len(patch.new_nets)),
                ("matches proved", patch.proofs)]
        for label, count in rows:
            report.write(f"{label:<24} {count:8d}\n")
        for point in changed:
            report.write(f"changed {point[1]}\n")
        for flop in patch.new_flops:
            report.write(f"new {flop['name']} {flop['master']}\n")
    for label, count in rows:
        print(f"figure {label}: {count}")
    print(f"pass pause patch: {len(changed)} registers change, {len(patch.new_flops)} are new, "
          f"{len(patch.new_cells)} gates copied, {len(removed)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
