#!/usr/bin/env python3
# ============================================================================
# liberty_models.py
# Zero-delay Verilog cell models from Liberty
# ============================================================================

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ============================================================================
# Liberty reading
# ============================================================================

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = [arg.strip().strip('"') for arg in args.split(",")] if args.strip() else []
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


# Only cells, their pins and their state groups are kept. Tables and
# timing arcs are skipped, which keeps a whole kit under a minute.
KEPT = {"cell", "pin", "ff", "latch"}


def read_cells(path):
    cells = {}
    stack = []
    continued = False
    for line in read_text(path).splitlines():
        group = None if continued else GROUP.match(line)
        continued = line.rstrip().endswith("\\")
        if group and "{" in line:
            parent = stack[-1] if stack else None
            kind = group.group(1)
            keep = kind in KEPT and (kind == "cell" or (parent is not None and parent.kind == "cell"))
            node = Group(kind, group.group(2)) if keep else None
            if node is not None and parent is not None:
                parent.children.append(node)
            if node is not None and kind == "cell":
                cells[node.args[0]] = node
            stack.append(node)
            if "}" in line.split("{", 1)[1]:
                stack.pop()
        elif "}" in line:
            for _ in range(line.count("}")):
                stack.pop()
        elif stack and stack[-1] is not None:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                stack[-1].attributes[attribute.group(1)] = attribute.group(2).strip()
    return cells


# Cells of the LEF that Liberty leaves out (taps, fillers) have supply pins
# alone and become empty modules.
def physical_cells(path):
    cells = {}
    name = None
    pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
            cells[name] = []
        elif name and len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif name and pin and len(words) >= 2 and words[0] == "USE":
            cells[name].append((pin, words[1].rstrip(";")))
            pin = None
        elif name and words[:2] == ["END", name]:
            name = None
    return [cell for cell, pins in cells.items() if all(use in ("POWER", "GROUND") for _, use in pins)]


# ============================================================================
# Verilog writing
# ============================================================================

def expression(text):
    text = text.replace("'", "")
    tokens = re.findall(r"\w+|[!*&+|^()]", text)
    out = []
    previous = None
    for token in tokens:
        operand = re.match(r"\w", token) or token in "(!"
        if operand and previous is not None and (re.match(r"\w", previous) or previous == ")"):
            out.append("&")
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(out).replace("~ ", "~").replace("( ", "(").replace(" )", ")")


def edge(text):
    text = text.strip().strip("()").strip()
    if re.fullmatch(r"!\s*\w+", text):
        return "negedge " + text.lstrip("!").strip(), "!" + text.lstrip("!").strip()
    if re.fullmatch(r"\w+", text):
        return "posedge " + text, text
    raise ValueError("unsupported edge expression " + text)


def state_block(kind, state, lines):
    variable, inverse = state.args[0], state.args[1]
    lines.append(f"  reg {variable};")
    lines.append(f"  wire {inverse} = ~{variable};")
    clear = state.attributes.get("clear")
    preset = state.attributes.get("preset")
    both = {"L": "1'b0", "H": "1'b1"}.get(state.attributes.get("clear_preset_var1", "L"), "1'b0")
    branches = []
    events = []
    if clear and preset:
        events += [edge(clear)[0], edge(preset)[0]]
        branches.append(f"if ({edge(clear)[1]} && {edge(preset)[1]}) {variable} <= {both};")
    if clear:
        events.append(edge(clear)[0])
        branches.append(f"if ({edge(clear)[1]}) {variable} <= 1'b0;")
    if preset:
        events.append(edge(preset)[0])
        branches.append(f"if ({edge(preset)[1]}) {variable} <= 1'b1;")
    if kind == "ff":
        clock_event, _ = edge(state.attributes["clocked_on"])
        events.insert(0, clock_event)
        branches.append(f"{variable} <= {expression(state.attributes['next_state'])};")
        unique = list(dict.fromkeys(events))
        lines.append(f"  always @({' or '.join(unique)})")
    else:
        _, enable = edge(state.attributes["enable"])
        branches.append(f"if ({enable}) {variable} <= {expression(state.attributes['data_in'])};")
        lines.append("  always_latch")
    body = " else ".join(branches)
    lines.append(f"    {body}")


def cell_module(name, cell):
    pins = [pin for pin in cell.find("pin") if pin.attributes.get("direction") in ("input", "output")]
    ports = [f"{pin.attributes['direction']} wire {pin.args[0]}" for pin in pins]
    lines = [f"module {name} ({', '.join(ports)});"]

    gating = cell.attributes.get("clock_gating_integrated_cell", "")
    if gating:
        # The latch opens while the clock is low, so an enable that changes
        # at a rising edge reaches the gated clock one cycle later.
        if not gating.startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate style {gating} is not modelled")
        clock = [pin.args[0] for pin in pins if pin.attributes.get("clock_gate_clock_pin") == "true"][0]
        enables = [pin.args[0] for pin in pins if pin.attributes.get("clock_gate_enable_pin") == "true"
                   or pin.attributes.get("clock_gate_test_pin") == "true"]
        output = [pin for pin in pins if pin.attributes.get("clock_gate_out_pin") == "true"][0]
        internal = [pin.args[0] for pin in cell.find("pin") if pin.attributes.get("direction") == "internal"]
        state = internal[0] if internal else "IQ"
        lines.append(f"  reg {state};")
        lines.append(f"  always_latch if (!{clock}) {state} = {' | '.join(enables)};")
        lines.append(f"  assign {output.args[0]} = {expression(output.attributes['state_function'])};")
    else:
        for kind in ("ff", "latch"):
            for state in cell.find(kind):
                state_block(kind, state, lines)
        for pin in pins:
            if pin.attributes.get("direction") != "output":
                continue
            function = pin.attributes.get("function") or pin.attributes.get("state_function")
            if function is None:
                raise ValueError(f"{name}: output {pin.args[0]} has no function")
            lines.append(f"  assign {pin.args[0]} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()

    cells = {}
    for library in options.libraries:
        cells.update(read_cells(library))
    if not cells:
        sys.exit("liberty_models.py: no cell read")

    text = ["// Generated from " + ", ".join(lib.split("/")[-1] for lib in options.libraries),
            "/* verilator lint_off UNUSEDSIGNAL */"]
    failed = []
    for name in sorted(cells):
        try:
            text.append(cell_module(name, cells[name]))
        except (ValueError, KeyError, IndexError) as error:
            failed.append(f"{name}: {error}")
    for lef in options.lef:
        for name in physical_cells(lef):
            if name not in cells:
                text.append(f"module {name} ();\nendmodule")
    if failed:
        sys.exit("liberty_models.py: " + "; ".join(failed))
    with open(options.output, "w") as handle:
        handle.write("\n\n".join(text) + "\n")
    print(f"liberty_models.py: {len(cells)} cells written to {options.output}")


if __name__ == "__main__":
    main()
