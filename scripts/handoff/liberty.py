# ============================================================================
# liberty.py
# Minimal Liberty reader for the slice's timing views
# ============================================================================

import re
from bisect import bisect_left

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!$]+|[(){}:;,]|\n')


class LibertyError(ValueError):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"unreadable text {gap.strip()[:40]!r} at line {line}")
        found.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise LibertyError(f"unreadable text at the end: {text[position:].strip()[:40]!r}")
    return found


def parse(text):
    words = tokens(text)
    index = 0

    def skip_lines():
        nonlocal index
        while index < len(words) and words[index] == "\n":
            index += 1

    def statement(parent):
        nonlocal index
        keyword = words[index]
        index += 1
        skip_lines()
        if index >= len(words):
            raise LibertyError(f"file ends after {keyword}")
        if words[index] == ":":
            index += 1
            value = []
            while index < len(words) and words[index] not in (";", "\n", "}"):
                value.append(unquote(words[index]))
                index += 1
            if index < len(words) and words[index] == ";":
                index += 1
            parent.attributes[keyword] = " ".join(value)
            return
        if words[index] != "(":
            raise LibertyError(f"expected ':' or '(' after {keyword}, found {words[index]!r}")
        index += 1
        arguments = []
        while index < len(words) and words[index] != ")":
            if words[index] not in (",", "\n"):
                arguments.append(unquote(words[index]))
            index += 1
        index += 1
        skip_lines()
        if index < len(words) and words[index] == "{":
            index += 1
            group = Group(keyword, arguments)
            while True:
                skip_lines()
                if index >= len(words):
                    raise LibertyError(f"group {keyword}({', '.join(arguments)}) is not closed")
                if words[index] == "}":
                    index += 1
                    break
                if words[index] == ";":
                    index += 1
                    continue
                statement(group)
            parent.groups.append(group)
        else:
            if index < len(words) and words[index] == ";":
                index += 1
            parent.complex.setdefault(keyword, []).append(arguments)

    root = Group("root", [])
    while True:
        skip_lines()
        if index >= len(words):
            break
        statement(root)
    return root


def numbers(arguments):
    values = []
    for argument in arguments:
        values += [float(word) for word in re.split(r"[,\s]+", argument) if word]
    return values


class Table:
    """A one-dimensional or scalar table."""

    def __init__(self, group):
        values = group.complex.get("values")
        if not values:
            raise LibertyError(f"table {group.kind} without values")
        rows = [numbers([row]) for row in values[0]]
        if len(rows) != 1:
            raise LibertyError(f"table {group.kind} has {len(rows)} rows, only one-dimensional tables are read")
        self.values = rows[0]
        index = group.complex.get("index_1")
        self.index = numbers(index[0]) if index else []
        if "index_2" in group.complex:
            raise LibertyError(f"table {group.kind} has a second index")
        if len(self.values) != max(1, len(self.index)):
            raise LibertyError(f"table {group.kind}: {len(self.values)} values for {len(self.index)} index points")

    def scalar(self):
        return len(self.values) == 1 and not self.index

    def at(self, x):
        """Linear inside the index and beyond it, as the timer reads it."""
        if self.scalar():
            return self.values[0]
        points = self.index
        step = min(max(bisect_left(points, x), 1), len(points) - 1)
        x0, x1 = points[step - 1], points[step]
        y0, y1 = self.values[step - 1], self.values[step]
        return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def cell_pins(cell):
    """Every pin of a cell, the bits of its buses included."""
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.name()] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.name()] = pin
    return pins


def read_cell(path, cell_name):
    with open(path, errors="replace") as handle:
        root = parse(handle.read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    cells = [cell for cell in libraries[0].find("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"{path}: no cell {cell_name}")
    return libraries[0], cells[0]
