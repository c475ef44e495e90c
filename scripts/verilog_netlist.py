import re

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[()\[\]{}.,;:=#])",
    re.S,
)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist at {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind:
            found.append((kind, match.group(kind)))
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}          # port name to (direction, bits from left to right)
        self.wires = {}          # bus name to bits from left to right
        self.declared = set()    # every port and wire name
        self.instances = {}      # instance name to (master, {pin bit: net bit})
        self.aliases = {}        # net bit to the net bit it is assigned from

    def port_bit_direction(self, bit):
        name = bit.split("[")[0] if not bit.startswith("\\") else bit
        if name in self.ports:
            direction, bits = self.ports[name]
            if bit in bits:
                return direction
        return None

    def resolve(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit


def bus_bits(name, left, right):
    step = -1 if left > right else 1
    return [f"{name}[{index}]" for index in range(left, right + step, step)]


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    width = int(match.group(1) or 32)
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["constant_x"] * width
    value = int(digits, base)
    return [f"constant_{(value >> index) & 1}" for index in reversed(range(width))]


class Parser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError("the netlist ends inside a statement")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {item[1]!r}")
        self.position += 1
        return item

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name, found {value!r}")
        return value

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        left = int(self.take()[1])
        self.take(":")
        right = int(self.take()[1])
        self.take("]")
        return left, right

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    # An expression as a list of net bits from left to right
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            left = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                right = int(self.take()[1])
                self.take("]")
                return bus_bits(name, left, right)
            self.take("]")
            return [f"{name}[{left}]"]
        if name in module.wires:
            return list(module.wires[name])
        if name in module.ports:
            return list(module.ports[name][1])
        return [name]

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind in ("name", "escaped"):
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                declared = self.range()
                while True:
                    name = self.identifier()
                    module.declared.add(name)
                    bits = bus_bits(name, *declared) if declared else [name]
                    if value == "wire":
                        if declared:
                            module.wires[name] = bits
                    else:
                        module.ports[name] = (value, bits)
                        if declared:
                            module.wires[name] = bits
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{module.name}: assignment of {len(source)} bits to {len(target)}")
                for left, right in zip(target, source):
                    module.aliases[left] = right
            elif kind in ("name", "escaped"):
                master = self.identifier()
                if self.peek()[1] == "#":
                    raise NetlistError(f"{module.name}: parameters on {master} are not read")
                instance = self.identifier()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    pins[pin] = bits
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[instance] = (master, pins)
            else:
                raise NetlistError(f"{module.name}: cannot read the statement at {value!r}")


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokens(handle.read()))
        while parser.peek()[0] is not None:
            if parser.peek()[1] != "module":
                parser.skip_statement()
                continue
            module = parser.module()
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined twice")
            modules[module.name] = module
    return modules


# Pin bits of every instance, with bus pins of known modules named by bit.
# Bus pins of leaf cells (the SRAMs) are numbered by position, which no trace
# passes through.
def connect(modules):
    for module in modules.values():
        module.loads = {}
        module.pin_nets = {}
        for instance, (master, pins) in module.instances.items():
            child = modules.get(master)
            bit_nets = {}
            for pin, bits in pins.items():
                if child is not None and pin in child.ports:
                    pin_bits = child.ports[pin][1]
                    if bits and len(pin_bits) != len(bits):
                        raise NetlistError(f"{module.name}/{instance}: {len(bits)} nets on the {len(pin_bits)}-bit pin {pin}")
                elif len(bits) == 1:
                    pin_bits = [pin]
                else:
                    pin_bits = [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
                for pin_bit, net in zip(pin_bits, bits):
                    net = module.resolve(net)
                    bit_nets[pin_bit] = net
                    module.loads.setdefault(net, []).append((instance, pin_bit))
            module.pin_nets[instance] = bit_nets
