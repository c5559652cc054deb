#!/usr/bin/env python3
# ==============================================================================
# gate_report.py    Judgement and table of the other-memory gate
# ==============================================================================
"""Judges the measurements of gate.sh's jobs and writes their table.

Usage: gate_report.py FOLDER READ SLACK MUX PULSE JOB...

READ, SLACK and MUX are the three terms of the allowed read time in ns (the
latest right bit of run sram_whole_period, the smallest routed read-path
slack at ss, the lane multiplexer's delay at ss), and PULSE the port clock's
high pulse at the macro pin in ns. For each job the measurements are read
from FOLDER/JOB/ngspice.log, in the order of FOLDER/JOB/measures.cir. A
measurement without a value has failed.

Wrong data is a zero bit above 10% of the supply from the port clock's
falling edge to 1 ns after the sampling edge, a one bit below 90% from the
allowed read time to the same end, or a storage node on the wrong side of
half supply after a write. The precharge is late if the high pulse derived
from its own end as in run sram_whole_period (the end after the rising edge
plus 0.33 ns for the clock's slew at the pin and the 50 ps step) exceeds
PULSE. A macro passes if no access of any of its jobs is wrong or late.

The read and settling times of a one bit are its last rises through half
supply and 90% between the falling edge and the window's end. A bit that
misses the allowed time is late, and wrong if it is still wrong at the
sampling edge. The read derate is the slowest read whose bits are all right
at the sampling edge (the latest one bit's read time, and its settling
time beside it) over the Liberty's clock-to-read-data delay
at the deck's 6.89 fF, from the Liberty that sign-off would load at ss (the
kit's typical one, the only one of these macros).

The table goes to FOLDER/summary.txt and to the output. The exit status is 1
if any job is missing or any measurement failed, or if the current macro
does not give port 1's failure at ss.
"""

import re
import sys
from collections import defaultdict

PULSE_MARGIN = 0.33
SUPPLY = {"ss": 1.60, "tt": 1.80, "ff": 1.95}
MACRO = {"8x1024": "sky130_sram_1kbyte_1rw1r_8x1024_8",
         "32x256": "sky130_sram_1kbyte_1rw1r_32x256_8"}
LIBERTY = "{pdk}/sky130A/libs.ref/sky130_sram_macros/lib/{name}_TT_1p8V_25C.lib"
LOAD = 0.00689


def values(log):
    found = {}
    for line in open(log, errors="replace"):
        match = re.match(r"\s*([a-z0-9_]+)\s*=\s*([-+0-9.eE]+)", line)
        if match:
            found.setdefault(match.group(1), float(match.group(2)))
    return found


def liberty_read(path):
    """Port 1's clock-to-read-data delay at the deck's load, in ns."""
    text = open(path).read()
    index = re.search(r"lu_table_template\(CELL_TABLE\)\s*\{[^}]*index_2\(\"([^\"]+)\"\)", text)
    pin = re.search(r"pin\(dout1\[[0-9:]+\]\)\s*\{.*?cell_rise\(CELL_TABLE\)\s*\{\s*values\(\"([^\"]+)\"",
                    text, re.S)
    if not index or not pin:
        sys.exit(f"gate_report.py: no CELL_TABLE index or dout1 cell_rise in {path}")
    loads = [float(v) for v in index.group(1).split(",")]
    delays = [float(v) for v in pin.group(1).split(",")]
    matches = [i for i, load in enumerate(loads) if abs(load - LOAD) < 1e-6]
    if len(matches) != 1 or len(delays) != len(loads):
        sys.exit(f"gate_report.py: load {LOAD} pF not an index point of {path}")
    return delays[matches[0]]


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    folder = sys.argv[1]
    read, slack, mux, pulse = (float(v) for v in sys.argv[2:6])
    jobs = sys.argv[6:]
    allowed = read + slack - mux
    pdk = __import__("os").environ["PDK_ROOT"]
    broken = False
    notes, table = [], []
    verdict = defaultdict(lambda: "pass")
    port1_wrong = defaultdict(bool)
    slowest = defaultdict(float)
    settled = defaultdict(float)
    table.append(f"allowed read time {allowed:.3f} ns = {read:.3f} + {slack:.3f} - {mux:.3f}; "
                 f"port clock high pulse at the pin {pulse:.3f} ns")
    table.append("")
    table.append(f"{'job':22} {'access':10} {'precharge':>10} {'min pulse':>10} {'read 50%':>9} "
                 f"{'settle 90%':>10} {'margin':>8}  wrong bits")
    for job in jobs:
        key, process = job.split("_")[:2]
        supply = SUPPLY[process]
        try:
            names = [line.split()[2] if line.startswith("meas tran") else line.split()[1]
                     for line in open(f"{folder}/{job}/measures.cir")
                     if line.startswith(("meas tran", "print "))]
            found = values(f"{folder}/{job}/ngspice.log")
            seconds = open(f"{folder}/{job}/seconds").read().strip()
        except OSError as error:
            notes.append(f"{job}: missing ({error.strerror}: {error.filename})")
            broken = True
            continue
        access = defaultdict(lambda: {"wrong": [], "read": 0.0, "settle": 0.0, "precharge": None,
                                      "end": {}})
        for name in names:
            end = re.match(r"(p[01]_[a-z]+)_end_b(\d+)$", name)
            if end and name in found:
                access[end.group(1)]["end"][int(end.group(2))] = found[name]
        for name in names:
            label = re.match(r"(p[01]_[a-z]+)", name).group(1)
            entry = access[label]
            if name not in found:
                notes.append(f"{job}: measurement {name} failed")
                broken = True
                continue
            value = found[name]
            bit = re.search(r"_b(\d+)(_q[01])?$", name)
            if re.search(r"_peak_b\d+$", name) and value > 0.1 * supply:
                final = entry["end"].get(int(bit.group(1)), supply)
                kind = "wrong" if final > 0.1 * supply else "late"
                entry["wrong"].append(f"b{bit.group(1)} zero {kind} ({value:.2f} V)")
            elif re.search(r"_low_b\d+$", name) and value < 0.9 * supply:
                final = entry["end"].get(int(bit.group(1)), 0.0)
                kind = "wrong" if final < 0.9 * supply else "late"
                entry["wrong"].append(f"b{bit.group(1)} one {kind} ({value:.2f} V)")
            elif re.search(r"_q1$", name) and value < 0.5 * supply:
                entry["wrong"].append(f"b{bit.group(1)} cell at {value:.2f} V")
            elif re.search(r"_q0$", name) and value > 0.5 * supply:
                entry["wrong"].append(f"b{bit.group(1)} cell at {value:.2f} V")
            elif re.search(r"_read_b\d+$", name):
                entry["read"] = max(entry["read"], value * 1e9)
            elif re.search(r"_settle_b\d+$", name):
                entry["settle"] = max(entry["settle"], value * 1e9)
            elif name.endswith("_precharge"):
                entry["precharge"] = value * 1e9
        for label, entry in access.items():
            late = ""
            need = None
            if entry["precharge"] is not None:
                need = entry["precharge"] + PULSE_MARGIN
                if need > pulse:
                    late = " precharge late"
            wrong = ", ".join(entry["wrong"]) + late
            if wrong:
                verdict[key] = "fail"
                if label.startswith("p1"):
                    port1_wrong[key] = True
            if label != "p0_write" and not any(" wrong " in item for item in entry["wrong"]):
                slowest[key] = max(slowest[key], entry["read"])
                settled[key] = max(settled[key], entry["settle"])
            margin = allowed - entry["settle"] if entry["settle"] else None
            table.append(
                f"{job:22} {label:10} "
                + (f"{entry['precharge']:9.3f}n" if entry["precharge"] is not None else f"{'-':>10}")
                + (f" {need:9.3f}n" if need is not None else f" {'-':>10}")
                + (f" {entry['read']:8.3f}n" if entry["read"] else f" {'-':>9}")
                + (f" {entry['settle']:9.3f}n" if entry["settle"] else f" {'-':>10}")
                + (f" {margin:+7.3f}n" if margin is not None else f" {'-':>8}")
                + f"  {wrong or 'right'}")
        notes.append(f"{job}: {seconds} s")
    table.append("")
    for key in sorted({job.split("_")[0] for job in jobs}):
        liberty = liberty_read(LIBERTY.format(pdk=pdk, name=MACRO[key]))
        derate = slowest[key] / liberty if slowest[key] else 0.0
        table.append(f"{MACRO[key]}: {verdict[key]}; slowest right read {slowest[key]:.3f} ns "
                     f"(90% at {settled[key]:.3f} ns), Liberty {liberty:.3f} ns at 6.89 fF, "
                     f"read derate {derate:.1f} (at 90%: {settled[key] / liberty:.1f}) (estimates)")
    if "8x1024" in {job.split("_")[0] for job in jobs} and any(j.startswith("8x1024_ss") for j in jobs):
        if not port1_wrong["8x1024"]:
            notes.append("the current macro does not give port 1's failure at ss")
            broken = True
    text = "\n".join(table + [""] + notes) + "\n"
    with open(f"{folder}/summary.txt", "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    sys.exit(1 if broken else 0)


if __name__ == "__main__":
    main()
