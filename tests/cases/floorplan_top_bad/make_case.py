#!/usr/bin/env python3
# ============================================================================
# make_case.py
# Writes the top's planted pin case
# ============================================================================

import argparse
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
RTL = os.path.join(HERE, "../../../rtl/wb_top.sv")

# Outline (nm) of the top around slices of 189.22 x 135.54 um (run R15)
DIE_WIDTH = 391930
DIE_HEIGHT = 461700
SLICE_HEIGHT = 135540
MARGIN_Y = 1080
SPINE_BOTTOM = MARGIN_Y + SLICE_HEIGHT
SPINE_TOP = DIE_HEIGHT - MARGIN_Y - SLICE_HEIGHT
MIDDLE_X = DIE_WIDTH // 2
MIDDLE_Y = (SPINE_BOTTOM + SPINE_TOP) // 2

PITCH = 96
# Pin shapes (nm) across and into the edge, as the floorplan places them
SHAPES = {"M4": (24, 200), "M5": (24, 200), "M6": (32, 200), "M7": (32, 200)}
LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5", "M7"), "south": ("M5", "M7")}

PORT = re.compile(r"^\s*(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*,?\s*$", re.M)


def rtl_ports():
    text = open(RTL).read()
    body = text[text.index("module wb_top"):text.index(");")]
    ports = []
    for direction, high, low, name in PORT.findall(body):
        bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        ports += [(bit, direction.upper()) for bit in bits]
    return ports


def bits_of(ports, names):
    chosen = []
    for name in names:
        chosen += [bit for bit, _ in ports if bit == name or bit.startswith(name + "[")]
    return chosen


def chain_bits(first, last):
    bits = []
    for chain in range(first, last + 1):
        bits += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    return bits


# Pin location and shape along an edge, centred on a point
def pin_row(bits, centre, edge):
    start = centre - (len(bits) - 1) * PITCH // 2
    places = {}
    for count, bit in enumerate(bits):
        layer = LAYERS[edge][count % 2]
        position = start + count * PITCH
        places[bit] = (layer, edge, position)
    return places


def pin_line(name, direction, layer, edge, position):
    half, depth = SHAPES[layer][0] // 2, SHAPES[layer][1]
    shape, origin = {
        "west": ((0, -half, depth, half), (0, position)),
        "east": ((-depth, -half, 0, half), (DIE_WIDTH, position)),
        "south": ((-half, 0, half, depth), (position, 0)),
        "north": ((-half, -depth, half, 0), (position, DIE_HEIGHT)),
    }[edge]
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL"
            f" + LAYER {layer} ( {shape[0]} {shape[1]} ) ( {shape[2]} {shape[3]} )"
            f" + FIXED ( {origin[0]} {origin[1]} ) N ;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clean", action="store_true", help="leave the faults out")
    parser.add_argument("--output", default=os.path.join(HERE, "wb_top.def"))
    options = parser.parse_args()

    ports = rtl_ports()
    if not options.clean:
        ports = [(bit, direction) for bit, direction in ports
                 if not re.match(r"scan_(in|out)\[([89]|[1-3][0-9])\]$", bit)]
        ports.append(("test_mode", "INPUT"))
    directions = dict(ports)

    places = {}
    store = bits_of(ports, ["st_valid", "st_ready", "st_addr", "st_data", "core_rst_n"])
    half = len(store) // 2
    places["core_clk"] = ("M4", "west", MIDDLE_Y)
    places.update(pin_row(store[:half], MIDDLE_Y - 480 - half * PITCH // 2, "west"))
    places.update(pin_row(store[half:], MIDDLE_Y + 480 + (len(store) - half) * PITCH // 2, "west"))
    places.update(pin_row(bits_of(ports, ["dr_valid", "dr_ready", "dr_last", "dr_hot", "dr_live", "dr_data"]),
                          MIDDLE_Y, "east"))
    places.update(pin_row(bits_of(ports, ["rec_valid", "rec_ready", "rec_data"]), MIDDLE_X, "north"))

    slice_bits = []
    for slice_index, edge, centre in [(0, "west", SPINE_TOP - 4000), (1, "east", SPINE_TOP - 4000),
                                      (2, "west", SPINE_BOTTOM + 4000), (3, "east", SPINE_BOTTOM + 4000)]:
        bits = [bit for bit in chain_bits(8 + 8 * slice_index, 15 + 8 * slice_index) if bit in directions]
        places.update(pin_row(bits, centre, edge))
        slice_bits += bits
    south = [bit for bit in bits_of(ports, ["ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_ready",
                                            "ring_in_data", "ring_out_valid", "ring_out_ready",
                                            "ring_out_data", "scan_en", "scan_in", "scan_out"])
             if bit not in slice_bits]
    places.update(pin_row(south, MIDDLE_X, "south"))

    if options.clean:
        title = "Top ports on their planned edges, from make_case.py"
        faults = ["No faults: every port of the RTL on its planned edge."]
    else:
        places["st_ready"] = ("M4", "east", MIDDLE_Y + 40000)
        places["rec_data[63]"] = ("M5", "south", MIDDLE_X + 20000)
        places["test_mode"] = ("M5", "south", MIDDLE_X - 20000)
        title = "Top ports with planted faults, from make_case.py"
        faults = ["Faults: st_ready sits on the east edge and rec_data[63] on the",
                  "south edge, test_mode is a port that no group names, and the scan",
                  "buses hold chains 0 to 7 alone, so the slices' chains have no port."]

    missing = [bit for bit, _ in ports if bit not in places]
    if missing:
        raise SystemExit(f"make_case.py: no place for {len(missing)} ports, e.g. {missing[:4]}")

    name = os.path.basename(options.output)
    lines = ["# " + "=" * 76, f"# {name}", f"# {title}", "# " + "=" * 76]
    lines += [f"# {line}" for line in faults]
    lines += ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN wb_top ;",
              "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE_WIDTH} {DIE_HEIGHT} ) ;",
              f"PINS {len(ports)} ;"]
    lines += [pin_line(bit, direction, *places[bit]) for bit, direction in ports]
    lines += ["END PINS", f"NETS {len(ports)} ;"]
    lines += [f"    - {bit} ( PIN {bit} ) ;" for bit, _ in ports]
    lines += ["END NETS", "END DESIGN"]
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
