#!/usr/bin/env python3
# ==============================================================================
# gate_decks.py    Stimulus and checks of the other-memory gate's decks
# ==============================================================================
"""Writes the stimulus, saves and measurements of one deck of the gate.

The decks are those of whole_period.py with the port clock high for one core
period, for any macro of macros.py: the same slots, pin timing and sampling
edge, with words as wide as the macro's. The park schedule writes one byte
lane (LANE) of a row while the other lanes hold the opposite data, with the
write data of every lane driven opposite to the stored word, so that only
the mask keeps the other lanes. Both ports read the row back and every bit
of the word is judged. On a macro with one lane the lane is the word.

Usage: gate_decks.py MACRO DECK LANE VSUPPLY ALLOWED FOLDER

ALLOWED is the time in seconds after the port clock's falling edge by which
a one bit must stay above 90% of the supply (gate_report.py gives its
terms). The files written are stimulus.spice, checks.spice, measures.cir
and tran.spice in FOLDER.
"""

import sys

from macros import MACROS

PERIOD = 13.333e-9
HIGH = 1
RAMP = 0.1e-9
PIN_DELAY = 1e-9
HOLD = 1e-9

# Each line: port, slot, access, row, word, label. Words: a and b are the
# macro's two opposite words, w the park row's word after the lane write.
# A label of "-" marks a set-up access, which is not reported; every deck
# gives each port two before its measured ones. The rows 42, 85, 21 and 106
# hold b, a, b and a at the start.
SCHEDULES = {
    # Lookups one slot apart (three cycles) with no park between them, and
    # port 0 at its closest spacing: read, park, read.
    "lookups": """
        1 0 read  42  b -
        1 1 read  85  a -
        1 2 read  42  b p1_next
        1 3 read  85  a p1_again
        0 0 read  106 a -
        0 1 park  -   - -
        0 2 read  21  b -
        0 3 park  -   - -
        0 4 read  106 a p0_next
    """,
    # Port 1 left selected on row 85 for four slots and then read, and a
    # port 0 read of row 85 while port 1 holds it selected.
    "selected": """
        1 0 read  42  b -
        1 1 read  85  a -
        1 5 read  42  b p1_long
        0 0 read  106 a -
        0 1 read  21  b -
        0 2 park  -   - -
        0 3 read  85  a p0_held
        0 4 park  -   - -
    """,
    # The park pulse after disarming, then a port 0 lane write into the row
    # that port 1 read last, read back by port 1 after the write's park, a
    # port 0 read after its park, and port 0's read-back of the row.
    "park": """
        1 0 read  85  a -
        1 1 read  42  b -
        1 2 park  -   - -
        1 5 read  42  w p1_back
        0 0 read  106 a -
        0 1 read  21  b -
        0 2 park  -   - -
        0 3 write 42  w p0_write
        0 4 park  -   - -
        0 5 read  106 a p0_park
        0 6 read  42  w p0_back
    """,
}


def bit_of(value, i):
    return (value >> i) & 1


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    macro = MACROS[sys.argv[1]]
    deck, lane, vsupply = sys.argv[2], int(sys.argv[3]), float(sys.argv[4])
    allowed, folder = float(sys.argv[5]), sys.argv[6]
    if deck not in SCHEDULES:
        sys.exit(f"gate_decks.py: unknown deck {deck}")
    width, lanes, column = macro["width"], macro["lanes"], macro["column"]
    if not 0 <= lane < lanes:
        sys.exit(f"gate_decks.py: lane {lane} of a macro with {lanes}")
    per_row = macro["words_per_row"]
    lane_bits = ((1 << (width // lanes)) - 1) << (lane * width // lanes)
    words = {"a": macro["a"], "b": macro["b"],
             "w": (macro["b"] & ~lane_bits) | (macro["a"] & lane_bits)}
    slot = (HIGH + 2) * PERIOD
    lines = []
    for text in SCHEDULES[deck].strip().splitlines():
        field = text.split()
        if len(field) != 6:
            sys.exit(f"gate_decks.py: bad schedule line: {text}")
        port, s, access = int(field[0]), int(field[1]), field[2]
        row = None if field[3] == "-" else int(field[3])
        word = None if field[4] == "-" else words[field[4]]
        lines.append((port, s, access, row, word, field[5]))
    lines.sort(key=lambda line: (line[1], line[0]))

    level, points, clock = {}, {}, {0: "", 1: ""}

    def change(signal, time, value):
        if signal not in level:
            level[signal] = value
            points[signal] = f"0 {value:g}"
            return
        if level[signal] == value:
            return
        points[signal] += f" {time:.6e} {level[signal]:g} {time + RAMP:.6e} {value:g}"
        level[signal] = value

    def times(s):
        start = s * slot
        rise = start + PERIOD / 2
        fall = rise + HIGH * PERIOD
        return start, rise, fall, start + slot

    # Both ports start deselected, port 0 set to read a clear word.
    change("csb0", 0, vsupply)
    change("csb1", 0, vsupply)
    change("web0", 0, vsupply)
    for i in range(width):
        change(f"din0_{i}", 0, 0.0)
    if lanes > 1:
        for k in range(lanes):
            change(f"wmask0_{k}", 0, 0.0)
    last = 0
    for port, s, access, row, word, label in lines:
        start, rise, fall, _ = times(s)
        clock[port] += (f" {rise - RAMP / 2:.6e} 0 {rise + RAMP / 2:.6e} {vsupply:g}"
                        f" {fall - RAMP / 2:.6e} {vsupply:g} {fall + RAMP / 2:.6e} 0")
        last = max(last, s)
        if access == "park":
            continue
        address = per_row * row + column
        change(f"csb{port}", start + PIN_DELAY, 0.0)
        change(f"csb{port}", start + PERIOD + PIN_DELAY, vsupply)
        for i in range(macro["address_bits"]):
            change(f"addr{port}_{i}", start + PIN_DELAY, bit_of(address, i) * vsupply)
        if port == 0:
            change("web0", start + PIN_DELAY, 0.0 if access == "write" else vsupply)
            change("web0", start + PERIOD + PIN_DELAY, vsupply)
            if access == "write":
                # every lane is driven with the written lane's data, so a
                # lane that the mask does not hold would change
                for i in range(width):
                    change(f"din0_{i}", start + PIN_DELAY, bit_of(macro["a"], i) * vsupply)
                if lanes > 1:
                    change(f"wmask0_{lane}", start + PIN_DELAY, vsupply)
                    change(f"wmask0_{lane}", start + PERIOD + PIN_DELAY, 0.0)

    with open(f"{folder}/stimulus.spice", "w") as stimulus:
        for port in (0, 1):
            stimulus.write(f"vclk{port} clk{port} 0 pwl(0 0{clock[port]})\n")
        for signal in sorted(points):
            stimulus.write(f"v{signal} {signal} 0 pwl({points[signal]})\n")
        if lanes == 1:
            stimulus.write(f"vmask0 wmask0 0 {vsupply:g}\n")
        stimulus.write(f"vcore core_clk 0 pulse(0 {vsupply:g} {PERIOD - RAMP / 2:.6e} {RAMP:.6e} "
                       f"{RAMP:.6e} {PERIOD / 2 - RAMP:.6e} {PERIOD:.6e})\n")
        stimulus.write(f".param tstop = {(last + 1) * slot + 0.2e-9:.6e}\n")
    with open(f"{folder}/tran.spice", "w") as tran:
        tran.write(".tran 10p {tstop} 0 50p uic\n")
    with open(f"{folder}/loads.spice", "w") as loads:
        for port in (0, 1):
            for j in range(width):
                loads.write(f"cdout{port}{j} dout{port}_{j} 0 {{cload}}\n")

    # The held data are timed up to the change that the port's next read
    # makes, for the bits that it changes.
    following = {}
    for port, s, access, row, word, label in lines:
        reads = [line for line in lines if line[0] == port and line[2] == "read" and line[1] > s]
        if reads:
            following[port, s] = min(reads, key=lambda line: line[1])[4]

    saved, measures, sensed = [], [], set()

    def save(node):
        if node not in saved:
            saved.append(node)

    def meas(text):
        measures.append("meas tran " + text)

    half = vsupply / 2
    for node in ("core_clk", "clk0", "clk1", "csb0", "csb1"):
        save(node)
    for port, s, access, row, word, label in lines:
        if label == "-":
            continue
        start, rise, fall, sample = times(s)
        if access == "write":
            for j in range(width):
                name = f"xcell_r{row}_c{per_row * j + column}.q"
                meas(f"{label}_b{j}_q{bit_of(word, j)} find v({name}) at={sample:.6e}")
                save(name)
            save("w_en0")
            save(f"wl_0_{row}")
            save(f"wl_1_{row}")
            continue
        clk = f"v(clk{port}) val={half:g}"
        for j in range(width):
            meas(f"{label}_end_b{j} find v(dout{port}_{j}) at={sample:.6e}")
            if bit_of(word, j):
                # A one bit can rise before the sense enable and dip when it
                # fires, so its read and settling times are its last rises
                # through half supply and 90% inside the window, whose ends
                # are pinned low and high.
                window = f"{label}_window_b{j}"
                measures.append(f"let {window} = v(dout{port}_{j}) * (time gt {fall:.6e}) * "
                                f"(time lt {sample + HOLD:.6e}) + {vsupply:g} * (time ge {sample + HOLD:.6e})")
                for kind, level in (("read", half), ("settle", 0.9 * vsupply)):
                    meas(f"{label}_{kind}_last_b{j} when {window}={level:g} rise=last")
                    measures.append(f"let {label}_{kind}_b{j} = {label}_{kind}_last_b{j} - {fall:.6e}")
                    measures.append(f"print {label}_{kind}_b{j}")
                meas(f"{label}_low_b{j} min v(dout{port}_{j}) from={fall + allowed:.6e} "
                     f"to={sample + HOLD:.6e}")
                tail = f"val={0.9 * vsupply:g} fall=1"
            else:
                meas(f"{label}_peak_b{j} max v(dout{port}_{j}) from={fall:.6e} to={sample + HOLD:.6e}")
                tail = f"val={0.1 * vsupply:g} rise=1"
            if bit_of(following.get((port, s), word), j) != bit_of(word, j):
                meas(f"{label}_hold_b{j} trig at={sample:.6e} "
                     f"targ v(dout{port}_{j}) {tail} td={sample:.6e}")
            save(f"dout{port}_{j}")
        meas(f"{label}_precharge trig {clk} rise=1 td={rise - 1e-9:.6e} "
             f"targ v(p_en_bar{port}) val={half:g} rise=1 td={rise:.6e}")
        meas(f"{label}_wordline trig {clk} fall=1 td={fall - 1e-9:.6e} "
             f"targ v(wl_{port}_{row}) val={half:g} rise=1 td={fall:.6e}")
        meas(f"{label}_replica trig {clk} fall=1 td={fall - 1e-9:.6e} "
             f"targ v(rbl_bl{port}) val={half:g} fall=1 td={fall:.6e}")
        meas(f"{label}_s_en trig {clk} fall=1 td={fall - 1e-9:.6e} "
             f"targ v(s_en{port}) val={half:g} rise=1 td={fall:.6e}")
        meas(f"{label}_level_bl find v(bl_{port}_{column}) at={fall:.6e}")
        meas(f"{label}_level_br find v(br_{port}_{column}) at={fall:.6e}")
        meas(f"{label}_level_rbl find v(rbl_bl{port}) at={fall:.6e}")
        sense = "xdata1.xsense_amp_array1" if port else "xdata0.xsense_amp_array0"
        for j in range(2):
            if (port, j) not in sensed:
                sensed.add((port, j))
                measures.append(f"let sense{port}_{j} = v({sense}.xsa_d{j}.dint) - "
                                f"v({sense}.xsa_d{j}.dint_bar)")
                measures.append(f"let mux{port}_{j} = v(xdata{port}.bl_out_{j}) - "
                                f"v(xdata{port}.br_out_{j})")
            meas(f"{label}_level_sa_b{j} find sense{port}_{j} when v(s_en{port})={half:g} "
                 f"rise=1 td={fall:.6e}")
            meas(f"{label}_level_mux_b{j} find mux{port}_{j} when v(s_en{port})={half:g} "
                 f"rise=1 td={fall:.6e}")
            save(f"{sense}.xsa_d{j}.dint")
            save(f"{sense}.xsa_d{j}.dint_bar")
            save(f"xdata{port}.bl_out_{j}")
            save(f"xdata{port}.br_out_{j}")
        for node in (f"clk{port}", f"p_en_bar{port}", f"s_en{port}", f"wl_en{port}",
                     f"rbl_bl{port}", f"wl_{port}_{row}", f"bl_{port}_{column}",
                     f"br_{port}_{column}", f"bl_{port}_{column + per_row}",
                     f"br_{port}_{column + per_row}"):
            save(node)

    with open(f"{folder}/checks.spice", "w") as checks:
        for node in saved:
            checks.write(f".save v({node})\n")
    with open(f"{folder}/measures.cir", "w") as stream:
        stream.write("* measurements of the gate's deck\n.control\nload whole_period.raw\n")
        stream.write("\n".join(measures) + "\n.endc\n.end\n")


if __name__ == "__main__":
    main()
