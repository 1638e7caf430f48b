# Gate-level netlist reader

import re

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        """Bit names of a port, most significant first."""
        if port not in self.range:
            return [port]
        msb, lsb = self.range[port]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (port, bit) for bit in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, based, number, comment, other = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("id", escaped, match.start())
        elif word is not None:
            yield ("id", word, match.start())
        elif based is not None:
            yield ("const", based, match.start())
        elif number is not None:
            yield ("num", number, match.start())
        else:
            yield ("op", other, match.start())


def read(path):
    """Modules of a structural netlist, as OpenROAD and Yosys write it."""
    with open(path) as handle:
        text = handle.read()
    return parse(text)


def parse(text):
    modules = {}
    stream = list(tokens(text))
    position = 0
    count = len(stream)

    def peek(offset=0):
        index = position + offset
        return stream[index] if index < count else ("eof", "", len(text))

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def expect(value):
        token = take()
        if token[1] != value:
            raise ValueError("netlist: expected %r near offset %d, found %r" % (value, token[2], token[1]))
        return token

    def net_reference():
        """One net expression as a list of bit names, most significant first."""
        kind, value, _ = take()
        if value == "{":
            bits = []
            while True:
                bits += net_reference()
                if take()[1] == "}":
                    return bits
        if kind == "const":
            width, digits = value.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
            else:
                binary = format(int(digits), "b")
            binary = binary.rjust(int(width), "0")[-int(width):]
            return ["1'b" + bit.lower() for bit in binary]
        if kind != "id":
            raise ValueError("netlist: unexpected %r in a connection" % value)
        if peek()[1] == "[":
            take()
            high = int(take()[1])
            if peek()[1] == ":":
                take()
                low = int(take()[1])
                expect("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
            expect("]")
            return ["%s[%d]" % (value, high)]
        return [value]

    module = None
    while position < count:
        kind, value, offset = take()
        if module is None:
            if value == "module":
                module = Module(take()[1])
                if peek()[1] == "(":
                    take()
                    while True:
                        token = take()
                        if token[1] == ")":
                            break
                        if token[0] == "id" and token[1] not in ("input", "output", "inout", "wire", "logic", "reg"):
                            module.ports.append(token[1])
                expect(";")
            continue
        if value == "endmodule":
            modules[module.name] = module
            module = None
        elif value in ("input", "output", "inout", "wire", "reg"):
            span = None
            if peek()[1] == "[":
                take()
                high = int(take()[1])
                expect(":")
                low = int(take()[1])
                expect("]")
                span = (high, low)
            while True:
                name = take()[1]
                if value in ("input", "output", "inout"):
                    module.direction[name] = value
                    if span:
                        module.range[name] = span
                elif span and name in module.direction:
                    module.range[name] = span
                separator = take()[1]
                if separator == ";":
                    break
        elif value == "assign":
            left = net_reference()
            expect("=")
            right = net_reference()
            expect(";")
            module.assigns.append((left, right))
        elif value in ("always", "initial", "specify", "function", "task", "parameter", "localparam"):
            raise ValueError("netlist: %s in module %s is not structural" % (value, module.name))
        elif kind == "id":
            master = value
            if peek()[1] == "#":
                raise ValueError("netlist: parameterised instance of %s" % master)
            name = take()[1]
            expect("(")
            pins = {}
            while peek()[1] != ")":
                expect(".")
                pin = take()[1]
                expect("(")
                if peek()[1] == ")":
                    bits = []
                else:
                    bits = net_reference()
                expect(")")
                pins[pin] = bits
                if peek()[1] == ",":
                    take()
            expect(")")
            end = expect(";")[2] + 1
            module.instances.append(Instance(master, name, pins, offset, end))
    return modules



def output_pins(paths):
    """Output pin names of every module in a model library, ANSI or not."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.findall(r"\boutput\b([^;,)]*(?:,\s*\w+\s*(?=[,;]))*)", match.group(2)):
                declaration = re.sub(r"\[[^\]]*\]", " ", declaration)
                for word in re.findall(r"\w+", declaration):
                    if word not in ("wire", "reg", "logic", "signed"):
                        names.add(word)
            outputs[match.group(1)] = names
    return outputs
