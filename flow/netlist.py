# ============================================================================
# netlist.py : flat gate netlist and cell pin reader
# ============================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
SUPPLY_PINS = {"VDD", "VSS"}


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT" and pin not in SUPPLY_PINS]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]

    def is_sequential(self):
        return "CLK" in self.pins or "clk" in self.pins or self.kind == "BLOCK"


def read_cells(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = Cell(words[1])
                    cells[cell.name] = cell
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cell.kind = words[1].rstrip(";")
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    cell.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    cell.pins[pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    cell.pins[pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == cell.name:
                    cell = None
    if not cells:
        raise NetlistError("no cells in the given LEF files")
    return cells


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """One flat module: ports, instances with their pin nets, assignments."""

    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()
        self.index()

    # Tokens
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 5):self.position + 5])
            raise NetlistError(f"expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    # Grammar
    def parse(self):
        modules = 0
        while self.peek() is not None:
            self.take("module")
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the netlist must be flat")
            self.name = plain_name(self.take())
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")

    def statement(self):
        word = self.take()
        if word in ("input", "output", "inout", "wire"):
            bits = self.range()
            while True:
                name = plain_name(self.take())
                if bits is not None:
                    self.vectors[name] = bits
                if word != "wire":
                    for bit in self.expand(name):
                        self.ports[bit] = word
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(";")
                return
        if word == "assign":
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
            self.assigns.extend(zip(left, right))
            return
        cell = plain_name(word)
        if cell not in self.cells:
            raise NetlistError(f"cell {cell} is in no given LEF")
        name = plain_name(self.take())
        if name in self.instances:
            raise NetlistError(f"instance {name} given twice")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = self.expression() if self.peek() != ")" else []
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{offset}]"] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        for pin in pins:
            if pin not in self.cells[cell].pins:
                raise NetlistError(f"pin {pin} of {name} is not a pin of {cell}")
        self.instances[name] = (cell, pins)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expand(self, name):
        if name in self.vectors:
            return [f"{name}[{bit}]" for bit in self.vectors[name]]
        return [name]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            nets = []
            while self.peek() != "}":
                nets.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return nets
        token = self.take()
        if "'" in token:
            return [f"constant {token}"]
        name = plain_name(token)
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            self.take("]")
            return [f"{name}[{bit}]"]
        return self.expand(name)

    # Connectivity
    def index(self):
        self.driver = {}
        self.loads = {}

        def drive(net, source):
            if net.startswith("constant "):
                return
            if net in self.driver:
                raise NetlistError(f"net {net} has two drivers")
            self.driver[net] = source

        for port, direction in self.ports.items():
            if direction == "input":
                drive(port, ("port", port))
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.cells[cell].pins[pin]
                if direction == "OUTPUT":
                    drive(net, ("instance", name, pin))
                elif pin not in SUPPLY_PINS:
                    self.loads.setdefault(net, []).append(("instance", name, pin))
        for left, right in self.assigns:
            drive(left, ("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))

    def cell_of(self, instance):
        return self.cells[self.instances[instance][0]]

    def net_of(self, instance, pin):
        pins = self.instances[instance][1]
        if pin not in pins:
            raise NetlistError(f"pin {pin} of {instance} is not connected")
        return pins[pin]
