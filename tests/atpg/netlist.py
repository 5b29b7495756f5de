"""Structural Verilog reader for the layout netlist"""
import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bB][01]+)|(\d+)|([()\[\]{},;.:])|(\S)")


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, punctuation, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("word", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", int(number))
        elif punctuation is not None:
            yield ("punct", punctuation)
        else:
            raise ValueError(f"netlist: unexpected character {other!r}")


def read_netlist(path):
    """Return (module name, ports {name: (direction, [bit names])}, instances)."""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    stream = list(tokens_of(text))
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise ValueError(f"netlist: expected {expected!r}, found {token[1]!r} (token {position})")
        return token

    def peek():
        return stream[position]

    def identifier():
        kind, value = take()
        if kind not in ("name", "word"):
            raise ValueError(f"netlist: expected a name, found {value!r}")
        return value

    def net_reference():
        kind, value = peek()
        if kind == "const":
            take()
            bits = value.split("'")[1][1:]
            if len(bits) != 1:
                raise ValueError(f"netlist: constant {value} wider than one bit")
            return "1'b" + bits
        name = identifier()
        if peek() == ("punct", "["):
            take()
            index = take()[1]
            if peek() == ("punct", ":"):
                raise ValueError(f"netlist: part select of {name} is not read")
            take("]")
            name = f"{name}[{index}]"
        return name

    take("module")
    module = identifier()
    take("(")
    while peek() != ("punct", ")"):
        take()
    take(")")
    take(";")

    ports = {}
    instances = []
    while True:
        kind, value = peek()
        if value == "endmodule":
            take()
            break
        if value in ("input", "output", "wire"):
            take()
            low = high = None
            if peek() == ("punct", "["):
                take()
                high = take()[1]
                take(":")
                low = take()[1]
                take("]")
            names = [identifier()]
            while peek() == ("punct", ","):
                take()
                names.append(identifier())
            take(";")
            if value != "wire":
                for name in names:
                    if high is None:
                        bits = [name]
                    else:
                        step = 1 if high >= low else -1
                        bits = [f"{name}[{index}]" for index in range(high, low - step, -step)]
                    ports[name] = (value, bits)
            continue
        if kind not in ("name", "word"):
            raise ValueError(f"netlist: unexpected {value!r} at module level")
        if value in ("assign", "always", "initial", "reg", "supply0", "supply1", "tri", "inout", "parameter",
                     "generate", "defparam"):
            raise ValueError(f"netlist: construct {value!r} is not read")
        cell = identifier()
        if peek() == ("punct", "#"):
            raise ValueError(f"netlist: parameters on {cell} are not read")
        name = identifier()
        take("(")
        pins = {}
        while peek() != ("punct", ")"):
            take(".")
            pin = identifier()
            take("(")
            if peek() == ("punct", "{"):
                take()
                nets = [net_reference()]
                while peek() == ("punct", ","):
                    take()
                    nets.append(net_reference())
                take("}")
            elif peek() == ("punct", ")"):
                nets = []
            else:
                nets = [net_reference()]
            take(")")
            if pin in pins:
                raise ValueError(f"netlist: pin {pin} of {name} connected twice")
            pins[pin] = nets
            if peek() == ("punct", ","):
                take()
            elif peek() != ("punct", ")"):
                raise ValueError(f"netlist: expected , or ) in the pins of {name}")
        take(")")
        take(";")
        instances.append(Instance(cell, name, pins))
    if position != len(stream):
        raise ValueError("netlist: text after endmodule")
    return module, ports, instances
