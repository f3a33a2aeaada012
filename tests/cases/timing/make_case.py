#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Writes a tiny two-level design for the timing cases
# ============================================================================

import argparse
from pathlib import Path

BUF = "BUFx2_ASAP7_75t_R"
CLOCK_BUF = "BUFx12f_ASAP7_75t_R"
FANOUT_BUF = "BUFx4f_ASAP7_75t_R"
AND = "AND2x2_ASAP7_75t_R"
INV = "INVx2_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


class Level:
    """A flat netlist of one level and the nets that its SPEF describes."""

    def __init__(self, name, inputs, outputs):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.instances = []
        self.wires = set()
        self.nets = {}

    def add(self, master, instance, pins):
        """Each pin names its net. A bus pin takes a list of nets, highest bit first."""
        self.instances.append((master, instance, pins))
        for pin, nets in pins.items():
            for bit, net in self.bits(nets):
                if net not in self.inputs and net not in self.outputs:
                    self.wires.add(net)
                node = f"{instance}:{pin}" if bit is None else f"{instance}:{pin}[{bit}]"
                self.nets.setdefault(net, []).append(node)

    @staticmethod
    def bits(nets):
        if isinstance(nets, str):
            return [(None, nets)]
        return [(len(nets) - 1 - index, net) for index, net in enumerate(nets)]

    def verilog(self):
        ports = self.inputs + self.outputs
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  input {port};" for port in self.inputs]
        lines += [f"  output {port};" for port in self.outputs]
        lines += [f"  wire {wire};" for wire in sorted(self.wires)]
        for master, instance, pins in self.instances:
            connections = []
            for pin, nets in pins.items():
                text = nets if isinstance(nets, str) else "{" + ", ".join(nets) + "}"
                connections.append(f".{pin}({text})")
            lines.append(f"  {master} {instance} ({', '.join(connections)});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self, drivers, only=None):
        """Each net is a star: driver, a middle node, then each load, with
        1 fF a node and 0.5 kohm a branch (0.1 on clock nets), so that data
        wires take a few ps and slews stay inside their limits."""
        lines = [
            '*SPEF "IEEE 1481-1998"',
            f'*DESIGN "{self.name}"',
            '*DATE "generated"',
            '*VENDOR "tests"',
            '*PROGRAM "make_case.py"',
            '*VERSION "1"',
            '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
            "*DIVIDER /",
            "*DELIMITER :",
            "*BUS_DELIMITER [ ]",
            "*T_UNIT 1 PS",
            "*C_UNIT 1 FF",
            "*R_UNIT 1 KOHM",
            "*L_UNIT 1 HENRY",
            "",
            "*PORTS",
        ]
        lines += [f"{port} I" for port in self.inputs]
        lines += [f"{port} O" for port in self.outputs]
        lines.append("")
        for net in sorted(self.nets):
            if only is not None and net not in only:
                continue
            nodes = self.nets[net]
            if net in self.inputs or net in self.outputs:
                nodes = [net] + nodes
            driver = next((node for node in nodes if node in drivers or node in self.inputs), None)
            if driver is None:
                continue
            loads = [node for node in nodes if node != driver]
            middle = f"{net}:1"
            caps = [(middle, 1.0)] + [(node, 1.0) for node in loads]
            lines.append(f"*D_NET {net} {sum(cap for _, cap in caps):.1f}")
            lines.append("*CONN")
            for node in nodes:
                if node in self.inputs:
                    lines.append(f"*P {node} I")
                elif node in self.outputs:
                    lines.append(f"*P {node} O")
                else:
                    lines.append(f"*I {node} {'O' if node == driver else 'I'}")
            lines.append("*CAP")
            lines += [f"{index} {node} {cap:.1f}" for index, (node, cap) in enumerate(caps, 1)]
            resistance = 0.1 if net.startswith(("clock", "core_clk", "ring_clk", "ring_leaf")) else 0.5
            lines.append("*RES")
            lines.append(f"1 {driver} {middle} {resistance}")
            lines += [f"{index} {middle} {node} {resistance}" for index, node in enumerate(loads, 2)]
            lines.append("*END")
            lines.append("")
        return "\n".join(lines) + "\n"


def slice_level():
    level = Level("wb_slice", ["core_clk", "d_in"], ["q_out"])
    level.add(CLOCK_BUF, "u_clock_buf", {"A": "core_clk", "Y": "clock_leaf"})
    level.add(BUF, "u_input_buf", {"A": "d_in", "Y": "data_in"})
    level.add(FLOP, "u_first_reg", {"CLK": "clock_leaf", "D": "data_in", "QN": "first_q"})
    level.add(INV, "u_address_inv", {"A": "first_q", "Y": "address"})
    level.add("fakeram_256x64", "u_ram", {
        "clk": "clock_leaf",
        "addr_in": [f"address_unused[{bit}]" for bit in range(7, 0, -1)] + ["address"],
        "rd_out": [f"ram_out[{bit}]" for bit in range(63, -1, -1)],
    })
    level.add(BUF, "u_ram_buf", {"A": "ram_out[0]", "Y": "ram_data"})
    level.add(FLOP, "u_second_reg", {"CLK": "clock_leaf", "D": "ram_data", "QN": "second_q"})
    level.add(BUF, "u_output_buf", {"A": "second_q", "Y": "q_out"})
    level.wires = {wire for wire in level.wires if "[" not in wire} | {"[63:0] ram_out", "[7:1] address_unused"}
    return level


def top_level(skew_chain):
    level = Level("wb_top", ["core_clk", "ring_clk", "d_in"], ["q_out", "ring_q"])
    level.add(CLOCK_BUF, "u_clock_root", {"A": "core_clk", "Y": "clock_trunk"})
    level.add(CLOCK_BUF, "u_clock_top", {"A": "clock_trunk", "Y": "clock_top"})

    # The skew case clocks the capture register through a chain of buffers.
    capture_clock = "clock_top"
    for index in range(skew_chain):
        level.add(BUF, f"u_clock_delay{index}", {"A": capture_clock, "Y": f"clock_delay{index}"})
        capture_clock = f"clock_delay{index}"

    level.add(BUF, "u_input_buf", {"A": "d_in", "Y": "data_in"})
    level.add(FLOP, "u_launch_reg", {"CLK": "clock_top", "D": "data_in", "QN": "launch_q"})
    level.add(FANOUT_BUF, "u_fanout_buf", {"A": "launch_q", "Y": "slice_in"})
    for index, slice_name in enumerate(SLICES):
        level.add("wb_slice", slice_name, {"core_clk": "clock_trunk", "d_in": "slice_in", "q_out": f"slice_q{index}"})
    level.add(AND, "u_and_low", {"A": "slice_q0", "B": "slice_q1", "Y": "and_low"})
    level.add(AND, "u_and_high", {"A": "slice_q2", "B": "slice_q3", "Y": "and_high"})
    level.add(AND, "u_and_all", {"A": "and_low", "B": "and_high", "Y": "and_all"})
    level.add(FLOP, "u_capture_reg", {"CLK": capture_clock, "D": "and_all", "QN": "capture_q"})
    level.add(BUF, "u_output_buf", {"A": "capture_q", "Y": "q_out"})

    level.add(INV, "u_address_inv", {"A": "launch_q", "Y": "address"})
    level.add("fakeram_256x128", "u_ram", {
        "clk": "clock_top",
        "addr_in": [f"address_unused[{bit}]" for bit in range(7, 0, -1)] + ["address"],
        "rd_out": [f"ram_out[{bit}]" for bit in range(127, -1, -1)],
    })
    level.add(BUF, "u_ram_buf", {"A": "ram_out[0]", "Y": "ram_data"})
    level.add(FLOP, "u_ram_reg", {"CLK": "clock_top", "D": "ram_data", "QN": "ram_q"})
    level.add(BUF, "u_ram_q_buf", {"A": "ram_q", "Y": "ram_q_data"})
    level.add(FLOP, "u_ram_pipe_reg", {"CLK": "clock_top", "D": "ram_q_data", "QN": "ram_pipe_q"})

    level.add(CLOCK_BUF, "u_ring_clock_buf", {"A": "ring_clk", "Y": "ring_leaf"})
    level.add(FLOP, "u_ring_reg", {"CLK": "ring_leaf", "D": "ring_next", "QN": "ring_state"})
    level.add(INV, "u_ring_inv", {"A": "ring_state", "Y": "ring_next"})
    level.add(BUF, "u_ring_buf", {"A": "ring_state", "Y": "ring_q"})
    level.wires = {wire for wire in level.wires if "[" not in wire} | {"[127:0] ram_out", "[7:1] address_unused"}
    return level


def drivers_of(level):
    outputs = {"Y", "QN", "rd_out", "q_out"}
    found = set()
    for _, instance, pins in level.instances:
        for pin, nets in pins.items():
            if pin in outputs:
                for bit, _ in Level.bits(nets):
                    found.add(f"{instance}:{pin}" if bit is None else f"{instance}:{pin}[{bit}]")
    return found


def main():
    parser = argparse.ArgumentParser(description="Writes the tiny design of a timing case.")
    parser.add_argument("case", choices=["clean", "skew_over", "spef_missing"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    top = top_level(skew_chain=8 if arguments.case == "skew_over" else 0)
    block = slice_level()

    (out / "wb_top.v").write_text(top.verilog())
    (out / "wb_slice.v").write_text(block.verilog())
    (out / "wb_top.spef").write_text(top.spef(drivers_of(top)))
    (out / "wb_slice.spef").write_text(block.spef(drivers_of(block)))
    # The missing case gives one copy a SPEF that holds the clock net alone.
    if arguments.case == "spef_missing":
        (out / "wb_slice_partial.spef").write_text(block.spef(drivers_of(block), only={"clock_leaf"}))
    print(f"make_case: wrote the {arguments.case} design to {out}")


if __name__ == "__main__":
    main()
