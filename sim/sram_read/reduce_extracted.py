#!/usr/bin/env python3
# ==============================================================================
# reduce_extracted.py    Reduced array from the macro's flat layout extraction
# ==============================================================================
"""Writes the reduced SRAM netlist of the extracted corners of run.sh.

The input is the flat netlist that Magic extracts from the kit's layout of
one of the 1 KB dual-port macros in macros.py (by default
sky130_sram_1kbyte_1rw1r_8x1024_8), with its devices' junction areas and the
wiring capacitance of every net. The output keeps every device outside the
main bit-cell array, the bit cells of the read columns in every row and the
accessed rows whole, as run.sh keeps them from the kit's netlist. A
capacitor between a kept node and a node of a cell that is left out is
moved to ground, where that cell's node is static. The nets that run.sh
measures get its names, and every other node a short one.

Fingers are merged into devices with a multiplier, and capacitors into one
for each pair of nodes.

Usage: reduce_extracted.py FLAT OUT_DIR VSUPPLY ROWS WORDS OTHER START0 START1 [MACRO]

ROWS and WORDS are comma-separated lists (rows kept whole and the words they
hold), OTHER is the word held by every other cell of the read columns, and
START0 and START1 are not used by the extracted deck but keep the argument
list of run.sh's array writer. Words are decimal or 0x hexadecimal. The script fails on any line it cannot parse
and on any net it cannot find.
"""

import re
import sys
from collections import defaultdict

from macros import MACROS, DEFAULT


def fail(message):
    sys.exit("reduce_extracted.py: " + message)


def bit_of(value, i):
    return (value >> i) & 1


SCALE = {"k": 1e3, "m": 1e-3, "u": 1e-6}


def si(text):
    if text[-1] in SCALE:
        return float(text[:-1]) * SCALE[text[-1]]
    return float(text)


UNIT = {"f": 1.0, "p": 1e3, "a": 1e-3, "n": 1e6}


def femto(text):
    if text[-1] in UNIT:
        return float(text[:-1]) * UNIT[text[-1]]
    return float(text) * 1e15


def main():
    if len(sys.argv) not in (9, 10):
        fail("usage: FLAT OUT_DIR VSUPPLY ROWS WORDS OTHER START0 START1 [MACRO]")
    flat, out, vsupply = sys.argv[1], sys.argv[2], float(sys.argv[3])
    rows = [int(r) for r in sys.argv[4].split(",")]
    words = [int(w, 0) for w in sys.argv[5].split(",")]
    other = int(sys.argv[6], 0)
    held = dict(zip(rows, words))
    macro = MACROS[sys.argv[9] if len(sys.argv) == 10 else DEFAULT]
    column, per_row, width = macro["column"], macro["words_per_row"], macro["width"]
    array_rows, array_columns = macro["rows"], 64
    # Magic names a net of the flattened layout after one of its labels, with
    # the instance path joined by dots. Port 0 is the read-write port (control
    # logic control_logic_rw), port 1 the read port (control_logic_r).
    prefix = macro["name"] + "_"
    bank = prefix + "bank_0."
    ARRAY = bank + prefix + "replica_bitcell_array_0."
    CONTROL = {0: prefix + "control_logic_rw_0.", 1: prefix + "control_logic_r_0."}
    MUX = {0: bank + prefix + "port_data_0." + prefix + "write_driver_array_0.",
           1: bank + prefix + "port_data_0_0." + prefix + "sense_amp_array_0."}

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

    # Bit cells of the main array: the row from the word line on an access
    # device's gate, the column from its bit line. The storage node beside
    # port 1's BL access device is q, and the one beside BR is q_bar. Every
    # device of a cell touches one of them.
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
                place = (int(gate.group(1)), int(line.group(2)))
                side = "q" if line.group(1) == "bl" else "q_bar"
                if side in storage[place]:
                    fail(f"two {side} nodes in row {place[0]} column {place[1]}")
                storage[place][side] = inner
    if len(storage) != array_rows * array_columns or any(len(n) != 2 for n in storage.values()):
        fail(f"{len(storage)} bit cells with both storage nodes, 8192 expected")
    keep = {p for p in storage if p[0] in held or p[1] % per_row == column}
    gone = {n for p, nodes in storage.items() if p not in keep for n in nodes.values()}

    def dropped(node):
        return node in gone

    # Names that run.sh's stimulus and measurements use.
    alias = {"VSUBS": "0", "vssd1": "0", "vccd1": "vccd1"}
    for pin in ("clk0", "clk1", "csb0", "csb1", "web0"):
        alias[pin] = pin
    if macro["lanes"] == 1:
        alias["wmask0[0]"] = "wmask0"
    else:
        for lane in range(macro["lanes"]):
            alias[f"wmask0[{lane}]"] = f"wmask0_{lane}"
    for i in range(macro["address_bits"]):
        alias[f"addr0[{i}]"] = f"addr0_{i}"
        alias[f"addr1[{i}]"] = f"addr1_{i}"
    for i in range(width):
        alias[f"din0[{i}]"] = f"din0_{i}"
        alias[f"dout0[{i}]"] = f"dout0_{i}"
        alias[f"dout1[{i}]"] = f"dout1_{i}"
    for port in (0, 1):
        for net in ("p_en_bar", "s_en", "wl_en", "rbl_bl"):
            alias[f"{CONTROL[port]}{net}"] = f"{net}{port}"
        for c in range(array_columns):
            alias[f"{ARRAY}bl_{port}_{c}"] = f"bl_{port}_{c}"
            alias[f"{ARRAY}br_{port}_{c}"] = f"br_{port}_{c}"
        for r in range(array_rows):
            alias[f"{ARRAY}wl_{port}_{r}"] = f"wl_{port}_{r}"
        alias[f"{ARRAY}rbl_wl_{port}_{port}"] = f"rbl_wl{port}"
        for j in range(width):
            alias[f"{MUX[port]}bl_{j}"] = f"xdata{port}.bl_out_{j}"
            alias[f"{MUX[port]}br_{j}"] = f"xdata{port}.br_out_{j}"
    alias[CONTROL[0] + "w_en"] = "w_en0"
    for (r, c) in keep:
        alias[storage[r, c]["q"]] = f"xcell_r{r}_c{c}.q"
        alias[storage[r, c]["q_bar"]] = f"xcell_r{r}_c{c}.q_bar"

    # The sense amplifier's inner nodes: the far side of the PMOS pass gate
    # that the sense enable drives from each mux output.
    for port in (0, 1):
        sense = "xdata0.xsense_amp_array0" if port == 0 else "xdata1.xsense_amp_array1"
        for j in range(2):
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
        if node not in used and node not in ("VSUBS", "vssd1"):
            fail(f"net {node} not found")

    short = {}

    def rename(node):
        if node in alias:
            return alias[node]
        if node not in short:
            short[node] = f"n{len(short)}"
        return short[node]

    # Fingers with the same model, size and terminals become one device with
    # a multiplier, which gives the same currents. Each takes the mean of
    # the fingers' junction areas, so that their total is kept.
    groups = {}
    for field in devices:
        if any(dropped(n) for n in field[1:5]):
            continue
        d, g, s, b = (rename(n) for n in field[1:5])
        size = dict(p.split("=", 1) for p in field[6:] if "=" in p)
        if set(size) != {"ad", "pd", "as", "ps", "w", "l"}:
            fail(f"device {field[0]} has parameters {sorted(size)}")
        junction = [si(size[k]) for k in ("ad", "pd", "as", "ps")]
        if d > s:
            d, s = s, d
            junction = junction[2:] + junction[:2]
        key = (field[5], d, g, s, b, size["w"], size["l"])
        if key not in groups:
            groups[key] = [field[0], 0, [0.0] * 4]
        groups[key][1] += 1
        groups[key][2] = [a + j for a, j in zip(groups[key][2], junction)]
    kept_devices = sum(group[1] for group in groups.values())
    with open(f"{out}/array.spice", "w") as array:
        array.write("* Reduced extracted netlist, written by reduce_extracted.py\n")
        for (model, d, g, s, b, w, l), (name, count, total) in groups.items():
            ad, pd, as_, ps = (t / count for t in total)
            array.write(f"{name} {d} {g} {s} {b} {model} ad={ad:.6g} pd={pd:.6g} "
                        f"as={as_:.6g} ps={ps:.6g} w={w} l={l} m={count}\n")
        # Capacitors are summed for each pair of nodes and to ground for each
        # node, which the circuit cannot tell apart.
        grounded = 0
        total = defaultdict(float)
        for name, a, b, value in caps:
            da, db = dropped(a), dropped(b)
            if da and db:
                continue
            if da or db:
                grounded += 1
                a, b = (b, "VSUBS") if da else (a, "VSUBS")
            na, nb = rename(a), rename(b)
            if na == nb:
                continue
            total[min(na, nb), max(na, nb)] += femto(value)
        for index, ((na, nb), value) in enumerate(sorted(total.items())):
            array.write(f"C{index} {na} {nb} {value:.5g}f\n")

    with open(f"{out}/cells.ic", "w") as states:
        for (r, c) in sorted(keep):
            word = held.get(r, other)
            bit = bit_of(word, c // per_row)
            states.write(f".ic v(xcell_r{r}_c{c}.q)={bit * vsupply:g} "
                         f"v(xcell_r{r}_c{c}.q_bar)={(1 - bit) * vsupply:g}\n")
        # The bit lines, the column mux outputs and the replica bit lines
        # start precharged, as in the kit netlist's deck.
        for port in (0, 1):
            for c in range(array_columns):
                states.write(f".ic v(bl_{port}_{c})={vsupply:g} v(br_{port}_{c})={vsupply:g}\n")
            for j in range(width):
                states.write(f".ic v(xdata{port}.bl_out_{j})={vsupply:g} "
                             f"v(xdata{port}.br_out_{j})={vsupply:g}\n")
            states.write(f".ic v(rbl_bl{port})={vsupply:g}\n")

    with open(f"{out}/names.map", "w") as names:
        for node, name in sorted(alias.items()):
            names.write(f"{name} {node}\n")
    print(f"{kept_devices} of {len(devices)} devices as {len(groups)}, "
          f"{len(keep)} of {array_rows * array_columns} bit cells, "
          f"{grounded} capacitors moved to ground")


if __name__ == "__main__":
    main()
