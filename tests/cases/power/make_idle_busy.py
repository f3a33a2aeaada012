#!/usr/bin/env python3
# ============================================================================
# make_idle_busy.py
# Activity whose idle window is as busy as full load
# ============================================================================

import argparse
import os
import re

HERE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_busy")
PERIOD_PS = 1250
SCOPE = ["power_tb", "bench", "dut"]
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
WINDOWS = {"full": (2048, 2048), "idle": (1536, 0)}

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\((.*)\);", re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^)]*)\)")
PORT = re.compile(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)


def pins_of(netlist):
    text = open(os.path.join(HERE, netlist)).read()
    ports = {}
    for high, low, name in PORT.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}\\[{bit}\\]"] = f"{name}[{bit}]"
        else:
            ports[name] = name
    cells = {}
    for _, instance, connections in CELL.findall(text):
        cells[instance] = dict(CONNECTION.findall(connections))
    return ports, cells


# Clock nets toggle twice a cycle and data nets once in four cycles, in
# both windows alike.
def counts(net, cycles):
    duration = cycles * PERIOD_PS
    if "clk" in net or "clock" in net:
        return f"(T0 {duration // 2}) (T1 {duration // 2}) (TC {2 * cycles})"
    return f"(T0 {duration // 2}) (T1 {duration // 2}) (TC {cycles // 4})"


def scope_lines(netlist, cycles, indent):
    ports, cells = pins_of(netlist)
    pad = " " * indent
    lines = [f"{pad}(NET"]
    lines += [f"{pad} ({name} {counts(net, cycles)})" for name, net in ports.items()]
    lines.append(f"{pad})")
    for instance, connections in cells.items():
        lines.append(f"{pad}(INSTANCE {instance}")
        lines.append(f"{pad} (NET")
        lines += [f"{pad}  ({pin} {counts(net, cycles)})" for pin, net in connections.items()]
        lines.append(f"{pad} )")
        lines.append(f"{pad})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    os.makedirs(options.output, exist_ok=True)

    for window, (cycles, stores) in WINDOWS.items():
        lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
                 "(TIMESCALE 1ps)", f"(DURATION {cycles * PERIOD_PS})"]
        for depth, name in enumerate(SCOPE):
            lines.append(" " * (depth + 1) + f"(INSTANCE {name}")
        lines += scope_lines("wb_top.v", cycles, len(SCOPE) + 1)
        for slice_name in SLICES:
            lines.append(" " * (len(SCOPE) + 1) + f"(INSTANCE {slice_name}")
            lines += scope_lines("wb_slice.v", cycles, len(SCOPE) + 2)
            lines.append(" " * (len(SCOPE) + 1) + ")")
        for depth in reversed(range(len(SCOPE))):
            lines.append(" " * (depth + 1) + ")")
        lines.append(")")
        with open(os.path.join(options.output, f"{window}.saif"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

        summary = {"window": window, "test": "workload", "seed": 1, "period_ns": "1.250", "start_cycle": 0,
                   "cycles": cycles, "start_ns": "0.000", "end_ns": f"{cycles * PERIOD_PS / 1000:.3f}",
                   "stores": stores, "lines": stores, "records": stores, "busy_cycles": stores,
                   "stop": "end", "complete": 1}
        with open(os.path.join(options.output, f"{window}.txt"), "w") as handle:
            for key, value in summary.items():
                handle.write(f"{key:<12} {value}\n")


if __name__ == "__main__":
    main()
