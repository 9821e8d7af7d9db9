import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:,.;=#]")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\w+)")


class NetlistError(Exception):
    pass


def pin_directions(lef_paths):
    """Direction of every pin of every LEF macro, as {master: {pin: direction}}."""
    directions = {}
    for path in lef_paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                    continue
                found = PIN.match(line)
                if found and master:
                    pin = found.group(1)
                    continue
                found = DIRECTION.match(line)
                if found and master and pin:
                    directions[master][pin] = found.group(1).lower()
    return directions


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # bit name -> direction
        self.port_order = {}     # port name -> list of bit names, most significant first
        self.widths = {}         # vector name -> (msb, lsb)
        self.instances = {}      # instance name -> (master, {pin: [net bits]})
        self.assigns = []        # (target bit, source bit)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def bits_of(name, widths):
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # One net expression as a list of bits, most significant first.
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        self.take()
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            digits = token.split("'")[1][1:].replace("_", "")
            if token.split("'")[1][0] in "bB" and len(digits) == width:
                return [f"1'b{digit}" for digit in digits]
            raise NetlistError(f"constant {token} is not read")
        name = identifier(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return bits_of(name, module.widths)

    def declaration(self, module, kind):
        width = self.range() if self.peek() == "[" else None
        while True:
            name = identifier(self.take())
            if width:
                module.widths[name] = width
            if kind in ("input", "output", "inout"):
                bits = bits_of(name, module.widths)
                module.port_order[name] = bits
                for bit in bits:
                    module.ports[bit] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        name = identifier(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = identifier(self.take())
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)

    def module(self):
        self.take("module")
        module = Module(identifier(self.take()))
        self.skip_statement()
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                targets = self.expression(module)
                self.take("=")
                sources = self.expression(module)
                self.take(";")
                if len(targets) != len(sources):
                    raise NetlistError(f"assign of {len(sources)} bits to {len(targets)} in {module.name}")
                module.assigns += list(zip(targets, sources))
            else:
                self.instance(module, identifier(token))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            parser = Parser(source.read())
        while parser.peek() is not None:
            module = parser.module()
            modules[module.name] = module
    return modules


class Connectivity:
    """Bit-level drivers and loads of one module, with pin directions known."""

    def __init__(self, module, modules, directions):
        self.module = module
        self.modules = modules
        self.pins = {}           # instance -> {pin bit: net bit}
        self.loads = {}          # net bit -> [(instance, pin bit)]
        self.driver = {}         # net bit -> (instance, pin bit)
        for name, (master, pins) in module.instances.items():
            expanded = {}
            for pin, nets in pins.items():
                if not nets:
                    continue
                if master in modules:
                    child = modules[master]
                    if pin not in child.port_order:
                        raise NetlistError(f"{master} has no port {pin}")
                    order = child.port_order[pin]
                    if len(order) != len(nets):
                        raise NetlistError(f"{name}.{pin} has {len(nets)} bits, {master} has {len(order)}")
                    for pin_bit, net in zip(order, nets):
                        expanded[pin_bit] = (net, child.ports[pin_bit])
                else:
                    cell = directions.get(master, {})
                    if pin in cell and len(nets) == 1:
                        expanded[pin] = (nets[0], cell[pin])
                        continue
                    # A macro's bus pin, declared most significant bit first like its model
                    order = sorted((bit for bit in cell if bit.startswith(pin + "[")),
                                   key=lambda bit: -int(bit[len(pin) + 1:-1]))
                    if not order:
                        raise NetlistError(f"no direction for {master}/{pin}")
                    if len(order) != len(nets):
                        raise NetlistError(f"{name}.{pin} has {len(nets)} bits, {master} has {len(order)}")
                    for pin_bit, net in zip(order, nets):
                        expanded[pin_bit] = (net, cell[pin_bit])
            self.pins[name] = {pin: net for pin, (net, _) in expanded.items()}
            for pin, (net, direction) in expanded.items():
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("assign", target))
            self.driver[target] = ("assign", source)

    def master(self, instance):
        return self.module.instances[instance][0]

    def net(self, instance, pin):
        return self.pins[instance].get(pin)
