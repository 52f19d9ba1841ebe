import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def bare(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    width = int(width) if width else len(bits)
    return [f"1'b{bit}" for bit in bits.rjust(width, "0")[-width:]]


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)]
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][0] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        token = self.tokens[self.position]
        if expected is not None and token[0] != expected:
            line = self.text.count("\n", 0, token[1]) + 1
            raise NetlistError(f"line {line}: expected '{expected}', found '{token[0]}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[0] != ";":
            pass

    def number(self):
        return int(self.take()[0])

    # an expression as a list of bits, most significant first
    def expression(self, widths):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(widths)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        name = self.take()[0]
        if "'" in name:
            return constant_bits(name)
        name = bare(name) if name.startswith("\\") else name
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(bare(self.take()[0]))
        widths = {}
        self.skip_statement()
        while True:
            token, start, _ = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token == "wire":
                msb, lsb = self.range()
                while True:
                    name = bare(self.take()[0])
                    if msb is not None:
                        widths[name] = (msb, lsb)
                    if token in DIRECTIONS:
                        module.ports[name] = (token, msb, lsb)
                    if self.take()[0] == ";":
                        break
                continue
            if token == "assign":
                target = self.expression(widths)
                self.take("=")
                source = self.expression(widths)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"assign of {len(source)} bits to {len(target)} in {module.name}")
                module.assigns += list(zip(target, source))
                continue
            master = bare(token)
            name = bare(self.take()[0])
            if name == "#":
                raise NetlistError(f"parameters on {master} are not supported")
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = bare(self.take()[0])
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(widths)
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            end = self.take(";")[2]
            module.instances.append(Instance(master, name, pins, start, end))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found


def read(path):
    with open(path) as handle:
        text = COMMENT.sub(lambda match: " " * len(match.group()), handle.read())
    return text, Parser(text).modules()
