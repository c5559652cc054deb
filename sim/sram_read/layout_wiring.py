#!/usr/bin/env python3
# ==============================================================================
# layout_wiring.py    Layout capacitance of the macro's nets for the SRAM deck
# ==============================================================================
"""Writes wiring.spice of the layout corners of run.sh.

The input is the flat netlist that Magic extracts from the kit's layout of
sky130_sram_1kbyte_1rw1r_8x1024_8 (run.sh, extract_macro), which gives every
net its wiring capacitance to the substrate and to each neighbour and every
device its junction areas. The kit's netlist, which the deck simulates, has
neither. For each net of the deck that the extraction names, the script adds
one capacitor to ground: the net's own capacitance, all its coupling, and
its junctions at the latch models' tt coefficients (the values that run.sh
uses for the one extracted cell), on every device the layout puts on it.

The nets are the bit lines, word lines and replica lines of both ports, the
sense enable, precharge enable and word-line enable of each port, port 0's
write enable, the column mux outputs and sense amplifier nodes of all eight
bits, the dout pins, and the storage nodes of the cells that the deck keeps
(the eight columns at column address 5 in every row, and rows 42, 85, 21 and
106 whole). Nets inside the decoders, drivers, delay chains and registers
are not named by the extraction and get nothing.

Usage: layout_wiring.py FLAT WIRING_OUT TABLE_OUT

TABLE_OUT lists each net's three parts in fF. The script fails on any line
it cannot parse and on any net it cannot find.
"""

import re
import sys
from collections import defaultdict

COLUMN = 5
HELD_ROWS = (42, 85, 21, 106)
PREFIX = "sky130_sram_1kbyte_1rw1r_8x1024_8_"
# Magic names a net of the flattened layout after one of its labels, with
# the instance path joined by dots. Port 0 is the read-write port (control
# logic control_logic_rw), port 1 the read port (control_logic_r).
BANK = PREFIX + "bank_0."
ARRAY = BANK + PREFIX + "replica_bitcell_array_0."
CONTROL = {0: PREFIX + "control_logic_rw_0.", 1: PREFIX + "control_logic_r_0."}
MUX = {0: BANK + PREFIX + "port_data_0." + PREFIX + "write_driver_array_0.",
       1: BANK + PREFIX + "port_data_0_0." + PREFIX + "sense_amp_array_0."}
# Junction capacitance at the latch models' tt coefficients: aF per um2 of
# area and aF per um of perimeter (as in run.sh, extract_cell).
JUNCTION = {"n": (1345.9, 36.0), "p": (740.79, 98.8)}
UNIT = {"f": 1.0, "p": 1e3, "a": 1e-3, "n": 1e6}


def fail(message):
    sys.exit("layout_wiring.py: " + message)


def femto(text):
    if text[-1] in UNIT:
        return float(text[:-1]) * UNIT[text[-1]]
    return float(text) * 1e15


SCALE = {"k": 1e3, "m": 1e-3, "u": 1e-6}


def si(text):
    if text[-1] in SCALE:
        return float(text[:-1]) * SCALE[text[-1]]
    return float(text)


def main():
    if len(sys.argv) != 4:
        fail("usage: FLAT WIRING_OUT TABLE_OUT")
    flat, wiring_out, table_out = sys.argv[1:]

    devices, caps = [], []
    with open(flat) as stream:
        for number, text in enumerate(stream, 1):
            text = text.strip()
            if not text or text.startswith("*"):
                continue
            field = text.split()
            if field[0].startswith("X") and len(field) >= 6:
                devices.append(field)
            elif field[0].startswith("C") and len(field) >= 4:
                caps.append(field[:4])
            else:
                fail(f"line {number} not parsed: {text[:80]}")
    if not devices or not caps:
        fail("no devices or no capacitors read")

    # Bit cells: the row from the word line on an access device's gate, the
    # column from its bit line; q is the storage node beside port 1's BL.
    line1 = re.compile(re.escape(ARRAY) + r"(bl|br)_1_(\d+)$")
    word1 = re.compile(re.escape(ARRAY) + r"wl_1_(\d+)$")
    storage = defaultdict(dict)
    for field in devices:
        nodes = field[1:5]
        gate = word1.match(nodes[1])
        if not gate:
            continue
        for outer, inner in ((nodes[0], nodes[2]), (nodes[2], nodes[0])):
            line = line1.match(outer)
            if line and inner.startswith("a_"):
                storage[int(gate.group(1)), int(line.group(2))][
                    "q" if line.group(1) == "bl" else "q_bar"] = inner
    if len(storage) != 128 * 64 or any(len(n) != 2 for n in storage.values()):
        fail(f"{len(storage)} bit cells with both storage nodes, 8192 expected")
    keep = {p for p in storage if p[0] in HELD_ROWS or p[1] % 8 == COLUMN}

    # Names that run.sh's stimulus and measurements use.
    alias = {}
    for i in range(8):
        alias[f"dout0[{i}]"] = f"dout0_{i}"
        alias[f"dout1[{i}]"] = f"dout1_{i}"
    for port in (0, 1):
        for net in ("p_en_bar", "s_en", "wl_en", "rbl_bl"):
            alias[f"{CONTROL[port]}{net}"] = f"{net}{port}"
        for c in range(64):
            alias[f"{ARRAY}bl_{port}_{c}"] = f"bl_{port}_{c}"
            alias[f"{ARRAY}br_{port}_{c}"] = f"br_{port}_{c}"
        for r in range(128):
            alias[f"{ARRAY}wl_{port}_{r}"] = f"wl_{port}_{r}"
        alias[f"{ARRAY}rbl_wl_{port}_{port}"] = f"rbl_wl{port}"
        for j in range(8):
            alias[f"{MUX[port]}bl_{j}"] = f"xdata{port}.bl_out_{j}"
            alias[f"{MUX[port]}br_{j}"] = f"xdata{port}.br_out_{j}"
    alias[CONTROL[0] + "w_en"] = "w_en0"
    alias[f"{ARRAY}rbl_br_0_0"] = "rbl_br0"
    alias[f"{ARRAY}rbl_br_1_1"] = "rbl_br1"
    for name in ("rbl_bl_1_0", "rbl_br_1_0", "rbl_bl_0_1", "rbl_br_0_1"):
        alias[f"{ARRAY}{name}"] = name
    for (r, c) in keep:
        alias[storage[r, c]["q"]] = f"xcell_r{r}_c{c}.q"
        alias[storage[r, c]["q_bar"]] = f"xcell_r{r}_c{c}.q_bar"

    # The sense amplifier's inner nodes: the far side of the PMOS pass gate
    # that the sense enable drives from each mux output.
    for port in (0, 1):
        sense = "xdata0.xsense_amp_array0" if port == 0 else "xdata1.xsense_amp_array1"
        for j in range(8):
            for side, inner_name in (("bl", "dint"), ("br", "dint_bar")):
                outer = f"{MUX[port]}{side}_{j}"
                found = set()
                for field in devices:
                    nodes = field[1:5]
                    if "pfet" not in field[5] or nodes[1] != f"{CONTROL[port]}s_en":
                        continue
                    for a, b in ((nodes[0], nodes[2]), (nodes[2], nodes[0])):
                        if a == outer:
                            found.add(b)
                if len(found) != 1:
                    fail(f"sense amplifier node beside {outer}: {sorted(found)}")
                alias[found.pop()] = f"{sense}.xsa_d{j}.{inner_name}"

    used = set()
    for field in devices:
        used.update(field[1:5])
    for node in alias:
        if node not in used:
            fail(f"net {node} not found")

    wire = defaultdict(float)
    couple = defaultdict(float)
    junction = defaultdict(float)
    for name, a, b, value in caps:
        c = femto(value)
        if b == "VSUBS" or a == "VSUBS":
            wire[a if b == "VSUBS" else b] += c
        else:
            couple[a] += c
            couple[b] += c
    for field in devices:
        polarity = "p" if "pfet" in field[5] else "n"
        area, side = JUNCTION[polarity]
        size = dict(p.split("=", 1) for p in field[6:] if "=" in p)
        try:
            drain = (si(size["ad"]), si(size["pd"]))
            source = (si(size["as"]), si(size["ps"]))
        except (KeyError, ValueError):
            fail(f"device {field[0]} lacks junction areas")
        for node, (a, p) in ((field[1], drain), (field[3], source)):
            junction[node] += (a * area + p * side) / 1000.0

    with open(wiring_out, "w") as out, open(table_out, "w") as table:
        out.write("* Layout capacitance of the macro's nets, written by layout_wiring.py\n")
        table.write("# net wiring_fF coupling_fF junction_fF total_fF\n")
        for index, (node, name) in enumerate(sorted(alias.items(), key=lambda item: item[1])):
            total = wire[node] + couple[node] + junction[node]
            out.write(f"clayout_{index} {name} 0 {total:.3f}f\n")
            table.write(f"{name} {wire[node]:.3f} {couple[node]:.3f} {junction[node]:.3f} {total:.3f}\n")


if __name__ == "__main__":
    main()
