#!/usr/bin/env python3
# ============================================================================
# run_scan.py
# Shifts every scan chain of a netlist and measures it
# ============================================================================

import argparse
import math
import re
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = {
    "wb_slice": {"chains": 8, "clocks": ["core_clk"], "resets": ["core_rst_n"]},
    "wb_top": {"chains": 40, "clocks": ["core_clk", "ring_clk"], "resets": ["core_rst_n", "ring_rst_n"]},
}
CLOCK_BIT = {"core_clk": 0, "ring_clk": 1}
MARGIN = 64
CHAIN_LINE = re.compile(
    r"chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+) inversions (\d+)(?: through (\S+))?$")


class Failure(Exception):
    pass


REPORT = []


def say(line=""):
    print(line, flush=True)
    REPORT.append(line)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_chains(path, expected):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line.strip())
        if not match:
            raise Failure(f"{path}:{number}: cannot parse '{line.strip()}'")
        index = int(match.group(1))
        if index in chains:
            raise Failure(f"{path}:{number}: chain {index} listed twice")
        chain = {
            "index": index,
            "clock": match.group(2),
            "in": match.group(3),
            "out": match.group(4),
            "length": int(match.group(5)),
            "inversions": int(match.group(6)),
            "through": match.group(7),
        }
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            raise Failure(f"{path}:{number}: chain {index} runs from {chain['in']} to {chain['out']}")
        if chain["through"] and (index < 8 or chain["through"] != f"u_slice{(index - 8) // 8}"):
            raise Failure(f"{path}:{number}: chain {index} listed through {chain['through']}")
        if chain["length"] < 1:
            raise Failure(f"{path}:{number}: chain {index} has no flops")
        chains[index] = chain
    if sorted(chains) != list(range(expected)):
        raise Failure(f"{path}: {len(chains)} chains listed, the level has {expected} (scan_in[0] to scan_in[{expected - 1}])")
    return [chains[index] for index in range(expected)]


def read_ports(netlists, top):
    pattern = re.compile(rf"^\s*module\s+{re.escape(top)}\s*\(", re.M)
    for path in netlists:
        text = path.read_text()
        match = pattern.search(text)
        if not match:
            continue
        end = text.find("endmodule", match.end())
        ports = {}
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text[match.end():end], re.M):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for name in names.split(","):
                ports[name.strip()] = (direction, width)
        if not ports:
            raise Failure(f"{path}: module {top} declares no ports")
        return ports
    raise Failure(f"no netlist defines module {top}")


def dut_instance(top, ports, level, chains):
    needed = {"scan_en": ("input", 1), "scan_in": ("input", chains), "scan_out": ("output", chains)}
    needed.update({name: ("input", 1) for name in LEVELS[level]["clocks"] + LEVELS[level]["resets"]})
    for name, shape in needed.items():
        if ports.get(name) != shape:
            raise Failure(f"module {top} has no {shape[0]} {name} of {shape[1]} bits (found {ports.get(name)})")

    # Tie every other input low and leave other outputs open
    lines = [f"    {top} dut ("]
    pins = []
    for name, (direction, width) in ports.items():
        if name in ("core_clk", "ring_clk", "scan_en", "scan_in", "scan_out"):
            value = name
        elif name in LEVELS[level]["resets"]:
            value = "1'b1"
        elif direction == "input":
            value = f"{width}'d0"
        elif direction == "output":
            value = ""
        else:
            raise Failure(f"module {top} has an inout port {name}")
        pins.append(f"        .{name} ({value})")
    lines.append(",\n".join(pins))
    lines.append("    );")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(args, netlists, instance, chains, cycles, split):
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    (work / "scan_dut.svh").write_text(instance)
    trace = work / "scan_trace.txt"
    if trace.exists():
        trace.unlink()

    if not shutil.which(args.verilator):
        raise Failure(f"missing tool {args.verilator}")
    sources = [args.bench, args.cells] + args.macros + netlists
    command = [
        args.verilator, "--binary", "-j", str(args.threads), "--threads", "1",
        "--top-module", "scan_tb", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--Mdir", str(work / "obj"), "-o", "scan_sim", f"-I{work}",
        f"-DSCAN_CHAINS={len(chains)}", f"-DSCAN_CYCLES={cycles}", f"-DSCAN_SPLIT={int(split)}",
        f'-DSCAN_TRACE="{trace}"', "-CFLAGS", "-O0",
    ] + [str(source) for source in sources]
    # Build afresh every time: Verilator skips an unchanged design, and its
    # warnings, which shorts() reads, would then be missing from the log.
    shutil.rmtree(work / "obj", ignore_errors=True)
    log = work / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-20:]
        raise Failure("verilator failed, see " + str(log) + "\n" + "\n".join(tail))

    log = work / "run.log"
    with open(log, "w") as handle:
        result = subprocess.run([str(work / "obj" / "scan_sim")], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure(f"simulation failed, see {log}")
    if not trace.is_file():
        raise Failure(f"simulation wrote no trace {trace}")
    return trace, shorts(work / "build.log")


# A net with two drivers resolves to whichever the simulator picks, so a
# chain could pass here on a netlist that is wrong. Verilator reports each,
# once in the netlist and once more on the testbench's copy of a port.
def shorts(log):
    found = []
    lines = log.read_text().splitlines() + [""]
    for line, note in zip(lines, lines[1:]):
        match = re.match(r"%Warning-MULTIDRIVEN: \S+?:\d+:\d+: (.*)", line)
        if not match:
            continue
        bit = re.match(r"Bit \[(\d+)\] of signal '([^']+)' have multiple", match.group(1))
        if not bit:
            problem = match.group(1)
        elif re.fullmatch(r"scan_tb\.[^.]+", bit.group(2)):
            continue
        else:
            name = bit.group(2).removeprefix("scan_tb.dut.")
            instance = re.search(r"In instance '(?:scan_tb\.dut\.?)?([^']*)'", note)
            if instance and instance.group(1) and "." not in name:
                name = f"{instance.group(1)}.{name}"
            problem = f"{name}[{bit.group(1)}] has more than one driver"
        if problem not in found:
            found.append(problem)
    return found


def read_trace(path, cycles):
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != f"end {cycles}":
        raise Failure(f"{path}: trace incomplete")
    for line in lines[:-1]:
        mask, scan_in, scan_out = line.split()
        if re.search(r"[^0-9a-f]", scan_in + scan_out):
            raise Failure(f"{path}: unknown value in '{line}'")
        rows.append((int(mask, 2), int(scan_in, 16), int(scan_out, 16)))
    if len(rows) != cycles:
        raise Failure(f"{path}: {len(rows)} cycles, expected {cycles}")
    return rows


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

# Each chain is judged only on the cycles in which its own clock pulsed.
# Output bit j equals input bit j - length, inverted when the chain holds an
# odd number of inversions.
def measure(chain, rows):
    bit = CLOCK_BIT[chain["clock"]]
    index = chain["index"]
    shifted = [row for row in rows if row[0] >> bit & 1]
    sent = "".join(str(row[1] >> index & 1) for row in shifted)
    seen = "".join(str(row[2] >> index & 1) for row in shifted)
    inverse = sent.translate(str.maketrans("01", "10"))
    count = len(shifted)

    settled = seen[min(chain["length"], count - MARGIN):]
    if len(set(settled)) < 2:
        return None, None, "never toggles"
    for delay in range(count - MARGIN + 1):
        if seen[delay:] == sent[:count - delay]:
            return delay, 0, ""
        if seen[delay:] == inverse[:count - delay]:
            return delay, 1, ""
    return None, None, f"output follows the input at no delay up to {count - MARGIN}"


def check(args):
    top = args.top or args.level
    expected = LEVELS[args.level]["chains"]

    say(f"scan shift: {args.level}, module {top}")
    say(f"  netlist  {' '.join(str(path) for path in args.netlist)}")
    say(f"  chains   {args.chains}")

    try:
        for path in [args.chains, args.cells, args.bench] + args.netlist + args.macros:
            if not path.is_file():
                raise Failure(f"missing input {path}")
        chains = read_chains(args.chains, expected)
        ports = read_ports(args.netlist, top)
        for chain in chains:
            if chain["clock"] not in LEVELS[args.level]["clocks"]:
                raise Failure(f"chain {chain['index']} is listed on {chain['clock']}, "
                              f"which {args.level} does not have")
        instance = dut_instance(top, ports, args.level, expected)

        # Shift the longest chain plus the margin on every clock
        split = len(LEVELS[args.level]["clocks"]) > 1
        longest = max(chain["length"] for chain in chains)
        cycles = longest + MARGIN
        if split:
            cycles = math.ceil(cycles * 8 / 7) + 8
        say(f"  shift    {cycles} cycles, longest chain {longest} flops"
            + (", each clock pulsed alone in 1 cycle of 8" if split else ""))
        trace, multiple = simulate(args, args.netlist, instance, chains, cycles, split)
        rows = read_trace(trace, cycles)
    except Failure as failure:
        say(f"FAIL {args.level}: {failure}")
        return 1

    # Per-chain report
    say()
    say(f"  {'chain':>5}  {'clock':<9} {'listed':>7} {'measured':>9} {'inversions':>11} {'polarity':>9}  result")
    failures = []
    for chain in chains:
        delay, polarity, problem = measure(chain, rows)
        if not problem and delay != chain["length"]:
            problem = f"measured length {delay}, listed {chain['length']}"
        elif not problem and polarity != chain["inversions"] % 2:
            problem = (f"output {'inverted' if polarity else 'not inverted'}, "
                       f"listed with {chain['inversions']} inversions")
        shown = "-" if delay is None else str(delay)
        sense = "-" if polarity is None else ("inverted" if polarity else "true")
        say(f"  {chain['index']:>5}  {chain['clock']:<9} {chain['length']:>7} {shown:>9} "
            f"{chain['inversions']:>11} {sense:>9}  {problem or 'ok'}")
        if problem:
            failures.append(f"chain {chain['index']}: {problem}")

    for problem in multiple:
        failures.append(f"netlist: {problem}")

    say()
    flops = sum(chain["length"] for chain in chains)
    for failure in failures:
        say(f"  {failure}")
    if failures:
        wrong = len([failure for failure in failures if failure.startswith("chain")])
        shorted = f"{len(multiple)} net{'' if len(multiple) == 1 else 's'} with more than one driver"
        say(f"FAIL {args.level}: {wrong} of {len(chains)} chains wrong, {shorted}, "
            f"measured on {' '.join(map(str, args.netlist))}")
        return 1
    say(f"PASS {args.level}: {len(chains)} chains, {flops} flops, every chain as listed in {args.chains}, "
        f"measured on {' '.join(map(str, args.netlist))}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--top")
    parser.add_argument("--netlist", required=True, nargs="+", type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--cells", required=True, type=Path)
    parser.add_argument("--macros", nargs="*", default=[], type=Path)
    parser.add_argument("--bench", default=Path("tb/scan/scan_tb.sv"), type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", default=2, type=int)
    args = parser.parse_args()

    try:
        status = check(args)
    except Exception as error:
        say(f"FAIL {args.level}: stopped on {type(error).__name__}: {error}")
        status = 1
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "report.txt").write_text("\n".join(REPORT) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
