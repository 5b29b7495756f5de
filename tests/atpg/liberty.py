"""Liberty reader for cell functions"""
import re

NAME = re.compile(r"\s*([A-Za-z_][\w.]*)\s*")
SPACE = re.compile(r"\s*")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments.strip().strip('"')


def _strip(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def _until(text, position, stop):
    # raw text up to the stop character, skipping quoted strings
    start = position
    while position < len(text):
        character = text[position]
        if character == '"':
            position = text.index('"', position + 1) + 1
            continue
        if character in stop:
            return text[start:position], position
        position += 1
    raise ValueError("liberty: unexpected end of file")


def _parse_body(text, position, group):
    while True:
        position = SPACE.match(text, position).end()
        if position >= len(text):
            return position
        if text[position] == "}":
            return position + 1
        match = NAME.match(text, position)
        if not match:
            raise ValueError(f"liberty: cannot read at offset {position}: {text[position:position + 40]!r}")
        key = match.group(1)
        position = match.end()
        character = text[position]
        if character == ":":
            value, position = _until(text, position + 1, ";\n}")
            if text[position] in ";\n":
                position += 1
            group.attributes[key] = value.strip().strip('"')
        elif character == "(":
            arguments, position = _until(text, position + 1, ")")
            position = SPACE.match(text, position + 1).end()
            if position < len(text) and text[position] == "{":
                child = Group(key, arguments)
                group.groups.append(child)
                position = _parse_body(text, position + 1, child)
            else:
                if position < len(text) and text[position] == ";":
                    position += 1
                group.attributes.setdefault(key, arguments)
        else:
            raise ValueError(f"liberty: unexpected {character!r} after {key} at offset {position}")


def read_library(path):
    with open(path) as source:
        text = _strip(source.read())
    top = Group("root", "")
    _parse_body(text, 0, top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ValueError(f"liberty: {path} holds {len(libraries)} libraries")
    return {cell.name(): cell for cell in libraries[0].children("cell")}


# boolean functions as postfix programs: ("in", pin), ("const", 0 or 1), ("not",), ("and",), ("or",), ("xor",)
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    tokens.append(("end", None))
    position = 0

    def peek():
        return tokens[position]

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            program = primary()
            result = program + [("not",)]
        elif kind == "op" and value == "(":
            result = expression()
            if take() != ("op", ")"):
                raise ValueError(f"function {text!r}: missing )")
        elif kind == "name":
            result = [("in", value)]
        elif kind == "const":
            result = [("const", value)]
        else:
            raise ValueError(f"function {text!r}: unexpected {value!r}")
        while peek() == ("op", "'"):
            take()
            result = result + [("not",)]
        return result

    def starts_primary(token):
        return token[0] in ("name", "const") or token in (("op", "!"), ("op", "("))

    def product():
        result = xor_term()
        while peek() in (("op", "*"), ("op", "&")) or starts_primary(peek()):
            if peek()[0] == "op" and peek()[1] in "*&":
                take()
            result = result + xor_term() + [("and",)]
        return result

    def xor_term():
        result = primary()
        while peek() == ("op", "^"):
            take()
            result = result + primary() + [("xor",)]
        return result

    def expression():
        result = product()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            result = result + product() + [("or",)]
        return result

    program = expression()
    if peek()[0] != "end":
        raise ValueError(f"function {text!r}: trailing {peek()[1]!r}")
    return program


def evaluate(program, values):
    stack = []
    for operation in program:
        kind = operation[0]
        if kind == "in":
            stack.append(values[operation[1]])
        elif kind == "const":
            stack.append(operation[1])
        elif kind == "not":
            stack.append(1 - stack.pop())
        else:
            right, left = stack.pop(), stack.pop()
            stack.append({"and": left & right, "or": left | right, "xor": left ^ right}[kind])
    return stack[0]
