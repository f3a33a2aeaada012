#!/usr/bin/env python3
# ============================================================================
# check_scan_paths.py
# Proves every scan_in path ends on a deselected SI
# ============================================================================

import argparse
import gzip
import itertools
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
LEVELS     = ["wb_top", "wb_slice"]
SCAN_PORT  = "scan_in"
ENABLE     = "scan_en"

# Liberty groups in the order a missing cell is looked for, one file each
LIBRARY_GROUPS = ["INVBUF", "SEQ", "SIMPLE", "AO", "OA"]
# Pins and functions are alike at every corner; SS is the one the flow reads.
LIBRARY_CORNER = "SS"
THRESHOLDS     = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
STDCELL_NAME   = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PROBLEMS_SHOWN = 20


class NetlistError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_ITEM = re.compile(
    r"^[ \t]*(?:(cell|pin|bus|ff|latch)[ \t]*\(([^)]*)\)"
    r"|(direction|function|next_state)[ \t]*:[ \t]*\"?([^\";\n]*)\"?[ \t]*;)", re.M)
BOOLEAN_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01!'()*&+|^]|\S")


def boolean(text):
    """Liberty function string to a callable of a name-to-bit dict."""
    tokens = BOOLEAN_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return lambda env: any(term(env) for term in terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return lambda env: sum(term(env) for term in terms) % 2 == 1

    def product():
        factors = [unary()]
        while peek() is not None and (peek() in ("*", "&", "!", "(", "0", "1") or peek()[0].isalpha() or peek()[0] == "_"):
            if peek() in ("*", "&"):
                take()
            factors.append(unary())
        return lambda env: all(factor(env) for factor in factors)

    def unary():
        if peek() == "!":
            take()
            inner = unary()
            return lambda env: not inner(env)
        value = primary()
        while peek() == "'":
            take()
            value = (lambda inner: lambda env: not inner(env))(value)
        return value

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(text)
            return inner
        if token in ("0", "1"):
            return lambda env, bit=token == "1": bit
        if token and (token[0].isalpha() or token[0] == "_"):
            return lambda env, name=token: bool(env[name])
        raise ValueError(text)

    function = either()
    if position != len(tokens):
        raise ValueError(text)
    names = sorted({t for t in tokens if t[0].isalpha() or t[0] == "_"})
    return function, names


class LibraryCell:
    def __init__(self, name, source):
        self.name       = name
        self.source     = source
        self.pins       = {}
        self.functions  = {}
        self.storage    = None
        self.next_state = None
        self._kind      = None

    def classify(self):
        """buffer, inverter, scan flop, latch, flop or cell, with the SE value that deselects SI."""
        if self._kind:
            return self._kind
        inputs  = [p for p, d in self.pins.items() if d == "input"]
        outputs = [p for p, d in self.pins.items() if d == "output"]
        kind = ("cell", None)
        if self.storage is None and len(inputs) == 1 and len(outputs) == 1 and outputs[0] in self.functions:
            try:
                function, names = boolean(self.functions[outputs[0]])
            except (ValueError, KeyError):
                names = None
            if names == inputs:
                low, high = function({inputs[0]: 0}), function({inputs[0]: 1})
                if (low, high) == (False, True):
                    kind = ("buffer", None)
                elif (low, high) == (True, False):
                    kind = ("inverter", None)
        elif self.storage == "latch":
            kind = ("latch", None)
        elif self.storage == "ff" and "SI" in self.pins and "SE" in self.pins:
            kind = ("scan flop", self.deselect())
        elif self.storage == "ff":
            kind = ("flop", None)
        self._kind = kind
        return kind

    def deselect(self):
        """Value of SE at which next_state ignores SI and at the other follows it, else None."""
        try:
            function, names = boolean(self.next_state or "")
        except ValueError:
            return None
        if "SE" not in names or "SI" not in names:
            return None
        others = [n for n in names if n not in ("SE", "SI")]
        follows = {}
        for enable in (0, 1):
            follows[enable] = False
            for values in itertools.product((0, 1), repeat=len(others)):
                env = dict(zip(others, values), SE=enable)
                if function(dict(env, SI=0)) != function(dict(env, SI=1)):
                    follows[enable] = True
        if follows[0] != follows[1]:
            return 0 if not follows[0] else 1
        return None


class Kit:
    """Cells of the kit Liberty, read a file at a time as the trace meets them."""

    def __init__(self, flow_home):
        self.folder   = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
        self.cells    = {}
        self.loaded   = set()
        self.problems = []

    def read(self, path):
        if path in self.loaded:
            return
        self.loaded.add(path)
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin  = None
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, attribute, value = match.groups()
            if group == "cell":
                cell = LibraryCell(argument.strip().strip('"'), path.name)
                self.cells.setdefault(cell.name, cell)
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = argument.strip().strip('"').split("[")[0]
            elif group in ("ff", "latch"):
                cell.storage = group
                pin = None
            elif attribute == "direction" and pin is not None:
                cell.pins.setdefault(pin, value.strip())
            elif attribute == "function" and pin is not None:
                cell.functions.setdefault(pin, value.strip())
            elif attribute == "next_state":
                cell.next_state = value.strip()

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        flavour = STDCELL_NAME.search(name)
        if flavour:
            threshold = THRESHOLDS[flavour.group(1)]
            for group in LIBRARY_GROUPS:
                pattern = f"asap7sc7p5t_{group}_{threshold}_{LIBRARY_CORNER}_nldm_*.lib*"
                found = sorted(self.folder.glob(pattern))
                if not found:
                    self.note(f"kit Liberty {self.folder / pattern}: missing")
                    continue
                self.read(found[0])
                if name in self.cells:
                    return self.cells[name]
        else:
            path = self.folder / f"{name}.lib"
            if path.exists():
                self.read(path)
            if name in self.cells:
                return self.cells[name]
        self.cells[name] = None
        return None

    def note(self, text):
        if text not in self.problems:
            self.problems.append(text)


# ============================================================================
# Verilog netlist
# ============================================================================

TOKEN = re.compile(
    r"\\\S+|//[^\n]*|/\*.*?\*/|\n|[A-Za-z_][\w$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*\Z")
CONSTANT   = re.compile(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)\Z")
DIGIT_BITS = {"b": 1, "o": 3, "h": 4}
KEYWORDS   = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg",
              "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam"}


def name_key(token):
    """Net or instance key: escaped names keep the backslash and gain the closing space."""
    if token[0] == "\\":
        body = token[1:]
        return body if IDENTIFIER.match(body) else token + " "
    return token


def shown(key):
    return key[1:].rstrip() if key.startswith("\\") else key


def constant_bits(token):
    match = CONSTANT.match(token)
    if not match:
        raise NetlistError(f"unsized or unknown constant {token}")
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise NetlistError(f"constant {token}")
        bits = bin(int(digits))[2:]
    else:
        size = DIGIT_BITS[base]
        bits = "".join(c * size if c in "xz?" else bin(int(c, 16))[2:].zfill(size) for c in digits)
    bits = bits.replace("?", "z")
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = bits[-width:].rjust(width, pad)
    return [f"1'b{b}" for b in bits]


def is_constant(key):
    return key.startswith("1'b")


class Instance:
    __slots__ = ("cell", "name", "line", "connections")

    def __init__(self, cell, name, line, connections):
        self.cell        = cell
        self.name        = name
        self.line        = line
        self.connections = connections


class Module:
    def __init__(self, name, source, line):
        self.name         = name
        self.source       = source
        self.line         = line
        self.port_order   = []
        self.declarations = {}
        self.instances    = []
        self.assigns      = []
        self.ports        = {}
        self.port_at      = defaultdict(list)
        self.pins         = defaultdict(list)
        self.constants    = defaultdict(list)
        self.alias        = {}

    def bits(self, references):
        keys = []
        for reference in references:
            if isinstance(reference, str):
                keys.append(reference)
            elif len(reference) == 1:
                declared = self.declarations.get(reference[0])
                if declared and declared[1] is not None:
                    keys.extend(bus_bits(reference[0], declared[1], declared[2]))
                else:
                    keys.append(reference[0])
            elif reference[0] == "const":
                keys.extend(reference[1])
            else:
                keys.extend(bus_bits(*reference))
        return keys

    def canonical(self, key):
        return self.alias.get(key, key)

    def finish(self, problems):
        """Resolve buses, join assigned nets and index every pin by net."""
        # ports
        for port in self.port_order:
            declared = self.declarations.get(port)
            if not declared or declared[0] not in ("input", "output", "inout"):
                problems.append(f"{self.source}:{self.line}: module {shown(self.name)} port {shown(port)} "
                                f"has no direction")
                continue
            self.ports[port] = (declared[0], self.bits([(port,)]))

        # assigned nets
        parent = {}

        def root(key):
            while parent.get(key, key) != key:
                key = parent[key]
            return key

        for lhs, rhs, line in self.assigns:
            left, right = self.bits(lhs), self.bits(rhs)
            if len(left) != len(right):
                problems.append(f"{self.source}:{line}: assign of {len(right)} bits to {len(left)}")
                continue
            for target, source in zip(left, right):
                if is_constant(target):
                    problems.append(f"{self.source}:{line}: assign to a constant")
                elif is_constant(source):
                    self.constants[target].append(source)
                else:
                    a, b = root(target), root(source)
                    if a != b:
                        parent[a] = b
        self.alias = {key: root(key) for key in parent}
        merged = defaultdict(list)
        for key, values in self.constants.items():
            merged[self.canonical(key)].extend(values)
        self.constants = merged

        for port, (direction, keys) in self.ports.items():
            for position, key in enumerate(keys):
                self.port_at[self.canonical(key)].append((direction, port, position))

        # pins by net
        alias = self.alias
        pins = self.pins
        for index, instance in enumerate(self.instances):
            resolved = {}
            for pin, references in instance.connections.items():
                if references is None:
                    resolved[pin] = None
                    continue
                keys = self.bits(references) if not isinstance(references, str) else [references]
                resolved[pin] = keys
                for position, key in enumerate(keys):
                    if not is_constant(key):
                        pins[alias.get(key, key)].append((index, pin, position))
            instance.connections = resolved


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Netlist:
    """Structural subset: module, declarations, assign, instances with named pins."""

    def __init__(self):
        self.modules  = {}
        self.problems = []

    def read(self, path):
        path = Path(path)
        if not path.is_file():
            self.problems.append(f"{path}: missing")
            return
        text = path.read_text(errors="replace")

        # tokens to statements
        module = None
        line = 1
        start = 1
        statement = []
        for token in TOKEN.findall(text):
            if token == "\n":
                line += 1
                continue
            if token[0] == "/" and len(token) > 1 and token[1] in "/*":
                line += token.count("\n")
                continue
            if not statement:
                start = line
                if token == "endmodule":
                    if module is None:
                        self.problems.append(f"{path}:{line}: endmodule outside a module")
                    else:
                        module.finish(self.problems)
                        module = None
                    continue
            if token == ";":
                try:
                    module = self.statement(statement, module, path, start)
                except (NetlistError, IndexError, ValueError) as error:
                    detail = str(error) if isinstance(error, NetlistError) else "unexpected end"
                    self.problems.append(f"{path}:{start}: unparsed ({detail}): {' '.join(statement)[:100]}")
                statement = []
                continue
            statement.append(token)
        if statement:
            self.problems.append(f"{path}:{start}: unparsed, no closing semicolon: {' '.join(statement)[:100]}")
        if module is not None:
            self.problems.append(f"{path}:{module.line}: module {module.name} has no endmodule")

    def statement(self, tokens, module, path, line):
        head = tokens[0]
        if head == "module":
            if module is not None:
                raise NetlistError("module inside a module")
            name = name_key(tokens[1])
            module = Module(name, path, line)
            # Parse a second definition anyway, so its body does not read as stray lines.
            if name in self.modules:
                self.problems.append(f"{path}:{line}: module {shown(name)} defined twice, "
                                     f"first in {self.modules[name].source}")
            else:
                self.modules[name] = module
            if len(tokens) > 2:
                if tokens[2] != "(" or tokens[-1] != ")":
                    raise NetlistError("module header")
                names = tokens[3:-1]
                for i, token in enumerate(names):
                    if i % 2 == 1:
                        if token != ",":
                            raise NetlistError("module header, not a plain port list")
                    else:
                        module.port_order.append(self.identifier(token))
            return module
        if module is None:
            raise NetlistError("outside a module")
        if head in ("input", "output", "inout", "wire"):
            self.declaration(tokens, module)
        elif head == "assign":
            i = 1
            lhs, i = self.expression(tokens, i)
            if tokens[i] != "=":
                raise NetlistError("assign without =")
            rhs, i = self.expression(tokens, i + 1)
            if i != len(tokens):
                raise NetlistError("assign, trailing tokens")
            module.assigns.append((lhs, rhs, line))
        elif head in KEYWORDS:
            raise NetlistError(f"{head} is outside the structural subset")
        else:
            self.instance(tokens, module, line)
        return module

    def identifier(self, token):
        if token[0] == "\\" or IDENTIFIER.match(token):
            if token in KEYWORDS:
                raise NetlistError(f"keyword {token} as a name")
            return name_key(token)
        raise NetlistError(f"{token} is not a name")

    def declaration(self, tokens, module):
        kind = tokens[0]
        i = 1
        if kind != "wire" and tokens[i] == "wire":
            i += 1
        msb = lsb = None
        if tokens[i] == "[":
            if tokens[i + 2] != ":" or tokens[i + 4] != "]":
                raise NetlistError("range")
            msb, lsb = int(tokens[i + 1]), int(tokens[i + 3])
            i += 5
        expect_name = True
        for token in tokens[i:]:
            if expect_name:
                name = self.identifier(token)
                previous = module.declarations.get(name)
                if previous and kind == "wire" and previous[0] != "wire":
                    if previous[1:] != (msb, lsb):
                        raise NetlistError(f"{shown(name)} declared with two ranges")
                    continue
                if previous and previous[0] != "wire" and kind != "wire":
                    raise NetlistError(f"{shown(name)} declared twice")
                module.declarations[name] = (kind, msb, lsb)
            elif token != ",":
                raise NetlistError("declaration list")
            expect_name = not expect_name
        if expect_name:
            raise NetlistError("declaration ends on a comma")

    def expression(self, tokens, i):
        """References of one expression, most significant first."""
        token = tokens[i]
        if token == "{":
            if tokens[i + 1].isdigit() and tokens[i + 2] == "{":
                count = int(tokens[i + 1])
                inner, i = self.expression(tokens, i + 2)
                if tokens[i] != "}":
                    raise NetlistError("replication")
                return inner * count, i + 1
            parts = []
            i += 1
            while True:
                inner, i = self.expression(tokens, i)
                parts.extend(inner)
                if tokens[i] == ",":
                    i += 1
                    continue
                if tokens[i] != "}":
                    raise NetlistError("concatenation")
                return parts, i + 1
        if "'" in token:
            return [("const", constant_bits(token))], i + 1
        name = self.identifier(token)
        if i + 1 < len(tokens) and tokens[i + 1] == "[":
            if tokens[i + 3] == "]":
                return [f"{name}[{int(tokens[i + 2])}]"], i + 4
            if tokens[i + 3] == ":" and tokens[i + 5] == "]":
                return [(name, int(tokens[i + 2]), int(tokens[i + 4]))], i + 6
            raise NetlistError("select")
        return [(name,)], i + 1

    def instance(self, tokens, module, line):
        cell = self.identifier(tokens[0])
        if tokens[1] == "#":
            raise NetlistError("parameters on an instance")
        name = self.identifier(tokens[1])
        if tokens[2] != "(" or tokens[-1] != ")":
            raise NetlistError("instance")
        connections = {}
        i = 3
        end = len(tokens) - 1
        while i < end:
            if tokens[i] != "." or tokens[i + 2] != "(":
                raise NetlistError("positional or malformed pin connection")
            pin = tokens[i + 1]
            if pin in connections:
                raise NetlistError(f"pin {pin} connected twice")
            i += 3
            if tokens[i] == ")":
                connections[pin] = None
                i += 1
            elif tokens[i + 1] == ")" and tokens[i][0] != "{" and "'" not in tokens[i]:
                connections[pin] = [(self.identifier(tokens[i]),)]
                i += 2
            else:
                references, i = self.expression(tokens, i)
                if tokens[i] != ")":
                    raise NetlistError(f"pin {pin}")
                connections[pin] = references
                i += 1
            if i < end:
                if tokens[i] != ",":
                    raise NetlistError("pin list")
                i += 1
                if i == end:
                    raise NetlistError("pin list ends on a comma")
        module.instances.append(Instance(cell, name, line, connections))


# ============================================================================
# Connectivity across the hierarchy
# ============================================================================

class Context:
    """One module as placed in the tree: the root, or a hard instance below it."""

    def __init__(self, module, path=(), parent=None, index=None):
        self.module   = module
        self.path     = path
        self.parent   = parent
        self.index    = index
        self.children = {}

    def child(self, index, module):
        if index not in self.children:
            name = shown(self.module.instances[index].name)
            self.children[index] = Context(module, self.path + (name,), self, index)
        return self.children[index]

    def name(self, *parts):
        return "/".join(self.path + tuple(parts))

    def pin(self, index, pin, position=None, width=1):
        instance = self.module.instances[index]
        label = f"{pin}[{position}]" if width > 1 and position is not None else pin
        return self.name(shown(instance.name), label)


class Design:
    def __init__(self, netlist, kit):
        self.modules = netlist.modules
        self.kit     = kit

    def library(self, instance):
        return self.kit.cell(instance.cell)

    def connections(self, context, net):
        """Drivers and loads on a net, each (kind, detail...), and problems met."""
        module   = context.module
        drivers  = []
        loads    = []
        problems = []
        for direction, port, position in module.port_at.get(net, ()):
            entry = ("port", port, position)
            if direction in ("input", "inout"):
                drivers.append(entry)
            if direction in ("output", "inout"):
                loads.append(entry)
        for value in module.constants.get(net, ()):
            drivers.append(("constant", value))
        for index, pin, position in module.pins.get(net, ()):
            instance = module.instances[index]
            width = len(instance.connections[pin])
            submodule = self.modules.get(instance.cell)
            if submodule is not None:
                port = submodule.ports.get(pin)
                if port is None:
                    problems.append(f"{context.pin(index, pin)}: {shown(submodule.name)} has no port {pin}")
                    continue
                if len(port[1]) != width:
                    problems.append(f"{context.pin(index, pin)}: {width} bits on a {len(port[1])}-bit port")
                    continue
                direction = port[0]
                entry = ("instance", index, pin, position, port[1][position])
            else:
                cell = self.library(instance)
                if cell is None:
                    problems.append(f"{context.pin(index, pin, position, width)}: cell {instance.cell} is in neither "
                                    f"the netlists nor the kit Liberty")
                    continue
                direction = cell.pins.get(pin)
                if direction is None:
                    problems.append(f"{context.pin(index, pin, position, width)}: {instance.cell} has no pin {pin}")
                    continue
                entry = ("cell", index, pin, position, width)
            if direction in ("input", "inout"):
                loads.append(entry)
            if direction in ("output", "inout"):
                drivers.append(entry)
            if direction not in ("input", "output", "inout"):
                problems.append(f"{context.pin(index, pin)}: direction {direction}")
        return drivers, loads, problems

    def label(self, context, entry):
        if entry[0] == "port":
            port = entry[1]
            bits = context.module.ports[port][1]
            return context.name(shown(bits[entry[2]]) if len(bits) > 1 else shown(port))
        if entry[0] == "constant":
            return context.name(entry[1])
        if entry[0] == "instance":
            return context.name(shown(context.module.instances[entry[1]].name), shown(entry[4]))
        return context.pin(entry[1], entry[2], entry[3], entry[4])

    def outer(self, context, port, position):
        """Net the parent ties to a port bit of a child context, or an error text."""
        instance = context.parent.module.instances[context.index]
        keys = instance.connections.get(port)
        if keys is None:
            return None, f"{context.name(shown(context.module.ports[port][1][position]))} is unconnected outside"
        width = len(context.module.ports[port][1])
        if len(keys) != width:
            return None, f"{context.name(shown(port))}: {len(keys)} bits on a {width}-bit port"
        key = keys[position]
        if is_constant(key):
            return None, f"{context.name(shown(port))} is tied to {key} outside"
        return context.parent.module.canonical(key), None

    def inner(self, context, entry):
        submodule = self.modules[context.module.instances[entry[1]].cell]
        child = context.child(entry[1], submodule)
        return child, submodule.canonical(entry[4])

    def output_net(self, context, index, pin):
        keys = context.module.instances[index].connections.get(pin)
        if not keys or len(keys) != 1 or is_constant(keys[0]):
            return None
        return context.module.canonical(keys[0])

    def single_input(self, cell):
        inputs = [p for p, d in cell.pins.items() if d == "input"]
        outputs = [p for p, d in cell.pins.items() if d == "output"]
        return inputs[0], outputs[0]


# ============================================================================
# Enable trace
# ============================================================================

class Enable:
    """Where an SE net comes from, walked back through buffers and inverters."""

    def __init__(self, design):
        self.design = design
        self.memo   = {}

    def trace(self, context, net):
        key = (id(context), net)
        if key in self.memo:
            return self.memo[key]
        design = self.design
        buffers = inverters = 0
        crossings = []
        seen = set()
        result = None
        while result is None:
            if (id(context), net) in seen:
                result = (f"net {context.name(shown(net))} loops back on itself", 0, 0, 0, [])
                break
            seen.add((id(context), net))
            drivers, _, problems = design.connections(context, net)
            if problems:
                result = ("; ".join(problems), 0, 0, 0, [])
                break
            if not drivers:
                result = (f"net {context.name(shown(net))} has no driver", 0, 0, 0, [])
                break
            if len(drivers) > 1:
                names = ", ".join(design.label(context, d) for d in drivers)
                result = (f"net {context.name(shown(net))} has {len(drivers)} drivers, {names}", 0, 0, 0, [])
                break
            driver = drivers[0]
            if driver[0] == "constant":
                result = (f"tied to {driver[1]}", 0, 0, 0, [])
            elif driver[0] == "port" and context.parent is None:
                port = driver[1]
                if port == ENABLE and len(context.module.ports[port][1]) == 1:
                    result = (None, buffers, inverters, inverters % 2, crossings)
                else:
                    result = (f"from port {design.label(context, driver)}, not {ENABLE}", 0, 0, 0, [])
            elif driver[0] == "port":
                crossings.append(design.label(context, driver))
                outer, error = design.outer(context, driver[1], driver[2])
                if error:
                    result = (error, 0, 0, 0, [])
                else:
                    context, net = context.parent, outer
            elif driver[0] == "instance":
                crossings.append(design.label(context, driver))
                context, net = design.inner(context, driver)
            else:
                index, pin = driver[1], driver[2]
                instance = context.module.instances[index]
                cell = design.library(instance)
                kind = cell.classify()[0]
                if kind not in ("buffer", "inverter"):
                    result = (f"driven by {design.label(context, driver)} of {instance.cell}, "
                              f"not a buffer or inverter", 0, 0, 0, [])
                    break
                source, _ = design.single_input(cell)
                upstream = design.output_net(context, index, source)
                if upstream is None:
                    result = (f"through {context.pin(index, source)}, which is unconnected or tied", 0, 0, 0, [])
                    break
                if kind == "buffer":
                    buffers += 1
                else:
                    inverters += 1
                net = upstream
        self.memo[key] = result
        return result


# ============================================================================
# Scan input trace
# ============================================================================

def trace_port(design, enable, root, key):
    """Endpoints and failures of one scan_in bit."""
    endpoints = []
    failures  = []
    work = [(root, root.module.canonical(key))]
    seen = set()
    while work:
        context, net = work.pop()
        if (id(context), net) in seen:
            continue
        seen.add((id(context), net))
        # drivers and loads
        drivers, loads, problems = design.connections(context, net)
        failures.extend(problems)
        if len(drivers) > 1:
            names = [design.label(context, d) for d in drivers]
            failures.append(f"{names[0]}: net {context.name(shown(net))} has {len(drivers)} drivers, {', '.join(names)}")
        elif not drivers:
            failures.append(f"{context.name(shown(net))}: net has no driver")
        if not loads and not problems:
            origin = design.label(context, drivers[0]) if drivers else context.name(shown(net))
            failures.append(f"{origin}: net {context.name(shown(net))} is unconnected, no load")

        # follow each load
        for load in loads:
            label = design.label(context, load)
            if load[0] == "port":
                if context.parent is None:
                    failures.append(f"{label}: reaches an output port")
                    continue
                outer, error = design.outer(context, load[1], load[2])
                if error:
                    failures.append(f"{label}: {error}")
                else:
                    work.append((context.parent, outer))
                continue
            if load[0] == "instance":
                work.append(design.inner(context, load))
                continue

            index, pin = load[1], load[2]
            instance = context.module.instances[index]
            cell = design.library(instance)
            kind, deselect = cell.classify()
            if kind in ("buffer", "inverter"):
                _, output = design.single_input(cell)
                downstream = design.output_net(context, index, output)
                if downstream is None:
                    failures.append(f"{context.pin(index, output)}: output of {instance.cell} is unconnected")
                else:
                    work.append((context, downstream))
            elif kind == "scan flop" and pin == "SI":
                failures.extend(judge_endpoint(design, enable, context, index, cell, deselect, label, endpoints))
            elif kind == "scan flop":
                what = "functional data pin" if pin == "D" else f"{pin} pin"
                failures.append(f"{label}: reaches the {what} of scan flop {instance.cell}, not SI")
            elif kind == "latch":
                failures.append(f"{label}: reaches lock-up latch {instance.cell}")
            elif kind == "flop":
                failures.append(f"{label}: reaches pin {pin} of flop {instance.cell}, not a scan input")
            else:
                failures.append(f"{label}: reaches {instance.cell}, not a buffer, inverter or scan flop SI")
    return endpoints, failures


def judge_endpoint(design, enable, context, index, cell, deselect, label, endpoints):
    instance = context.module.instances[index]
    if deselect is None:
        return [f"{label}: the kit Liberty does not show which SE value of {instance.cell} deselects SI"]
    keys = instance.connections.get("SE")
    if not keys or len(keys) != 1:
        return [f"{label}: SE unconnected"]
    if is_constant(keys[0]):
        return [f"{label}: SE tied to {keys[0]}"]
    error, buffers, inverters, value, crossings = enable.trace(context, context.module.canonical(keys[0]))
    if error:
        return [f"{label}: SE {error}"]
    if value != deselect:
        return [f"{label}: SE is {ENABLE} through {counted(inverters, 'inverter')}, "
                f"so {ENABLE} = 0 gives SE = {value} and selects SI"]
    endpoints.append((label, buffers, inverters, crossings))
    return []


# ============================================================================
# Main
# ============================================================================

class Report:
    def __init__(self, path):
        self.handle   = None
        self.failures = 0
        if path:
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            self.handle = open(path, "w")

    def line(self, text):
        if text.startswith("FAIL"):
            self.failures += 1
        print(text, flush=True)
        if self.handle:
            self.handle.write(text + "\n")
            self.handle.flush()


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def describe(endpoints):
    names = ", ".join(e[0] for e in endpoints)
    count = counted(len(endpoints), "endpoint")
    chains = {(e[1], e[2], tuple(e[3])) for e in endpoints}
    if len(chains) == 1:
        buffers, inverters, crossings = next(iter(chains))
        through = f" via {', '.join(crossings)}" if crossings else ""
        return (f"{count}, {names}, SE from {ENABLE}{through} "
                f"({counted(buffers, 'buffer')}, {counted(inverters, 'inverter')})")
    return f"{count}, {names}, SE from {ENABLE}"


def run(arguments, report):
    started = time.monotonic()
    netlist = Netlist()
    files = [arguments.top_netlist, arguments.slice_netlist] if arguments.level == "wb_top" else [arguments.slice_netlist]
    for path in files:
        netlist.read(path)
    for problem in netlist.problems[:PROBLEMS_SHOWN]:
        report.line(f"FAIL netlist {problem}")
    if len(netlist.problems) > PROBLEMS_SHOWN:
        report.line(f"FAIL netlist: {len(netlist.problems) - PROBLEMS_SHOWN} more problems not listed")
    parsed = time.monotonic() - started

    kit = Kit(arguments.flow_home)
    if not kit.folder.is_dir():
        report.line(f"FAIL kit Liberty {kit.folder}: missing")
        return
    design = Design(netlist, kit)
    module = netlist.modules.get(arguments.level)
    if module is None:
        report.line(f"FAIL netlist: no module {arguments.level} in {', '.join(str(f) for f in files)}")
        return
    root = Context(module)
    scan = module.ports.get(SCAN_PORT)
    if scan is None or scan[0] != "input":
        report.line(f"FAIL {arguments.level}: no input port {SCAN_PORT}")
        return
    enable_port = module.ports.get(ENABLE)
    if enable_port is None or enable_port[0] != "input" or len(enable_port[1]) != 1:
        report.line(f"FAIL {arguments.level}: no one-bit input port {ENABLE}")

    enable = Enable(design)
    total = 0
    for key in sorted(scan[1], key=lambda k: int(k.rsplit("[", 1)[1][:-1]) if "[" in k else 0):
        endpoints, failures = trace_port(design, enable, root, key)
        if not endpoints and not failures:
            failures.append(f"{shown(key)}: reaches no scan input")
        for failure in dict.fromkeys(failures):
            report.line(f"FAIL {shown(key)}: {failure}")
        if not failures:
            report.line(f"PASS {shown(key)}: {describe(endpoints)}")
        total += len(endpoints)
    for problem in kit.problems:
        report.line(f"FAIL {problem}")
    elapsed = time.monotonic() - started
    return (f"{arguments.level}: {len(scan[1])} ports, {total} endpoints, "
            f"{elapsed:.1f} s ({parsed:.1f} s parsing)")


def main():
    parser = argparse.ArgumentParser(description="Scan input paths of one level, for the functional false paths")
    parser.add_argument("--level", choices=LEVELS, default="wb_top")
    parser.add_argument("--top-netlist", default=str(REPOSITORY / "build/wb_top/6_final.v"))
    parser.add_argument("--slice-netlist", default=str(REPOSITORY / "build/wb_slice/6_final.v"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--report", help="also write the lines here")
    arguments = parser.parse_args()

    report = Report(arguments.report)
    try:
        summary = run(arguments, report)
    except Exception as error:
        report.line(f"FAIL crash: {type(error).__name__}: {error}")
        summary = None
    if report.failures or summary is None:
        report.line(f"FAIL check_scan_paths {arguments.level}: {counted(report.failures, 'failure')}")
        return 1
    report.line(f"PASS check_scan_paths {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
