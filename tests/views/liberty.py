"""A small reader for the Liberty that write_timing_model writes: groups, attributes and tables."""
import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token.startswith("//"):
            continue
        yield token.strip('"') if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise LibertyError("unexpected end of file")
        token = stream[position]
        if expected is not None and token != expected:
            raise LibertyError(f"expected {expected!r}, found {token!r} at token {position}")
        position += 1
        return token

    def arguments():
        take("(")
        values = []
        while stream[position] != ")":
            token = take()
            if token != ",":
                values.append(token)
        take(")")
        return values

    def group_body(group):
        take("{")
        while stream[position] != "}":
            name = take()
            if stream[position] == ":":
                take(":")
                value = take()
                # A missing semicolon after a simple attribute is tolerated (OpenSTA writes "area" so).
                if stream[position] == ";":
                    take(";")
                group.attributes[name] = value
            elif stream[position] == "(":
                args = arguments()
                if stream[position] == "{":
                    child = Group(name, args)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if stream[position] == ";":
                        take(";")
                    group.complex[name] = args
            else:
                raise LibertyError(f"unparsed statement at {name!r}")
        take("}")

    name = take()
    if name != "library":
        raise LibertyError(f"the file does not start with a library group ({name!r})")
    library = Group("library", arguments())
    group_body(library)
    if position != len(stream):
        raise LibertyError(f"{len(stream) - position} tokens after the library group")
    return library


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def table_value(table, load=None):
    """A scalar table's value, or a one-axis load table interpolated (or extrapolated) at load."""
    values = numbers(table.complex.get("values", []))
    index = numbers(table.complex.get("index_1", []))
    if not index:
        if len(values) != 1:
            raise LibertyError(f"{table.kind}: scalar table with {len(values)} values")
        return values[0]
    if load is None or len(index) != len(values) or len(index) < 2:
        raise LibertyError(f"{table.kind}: table of {len(values)} values on {len(index)} loads")
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            break
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def cell_pins(library):
    """Every pin of the one cell, buses expanded, by name."""
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the library, expected one")
    pins = {}
    for pin in cells[0].find("pin"):
        pins[pin.args[0]] = pin
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
    return cells[0], pins
