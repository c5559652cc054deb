#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Scan chain trace and shift simulation verdict
# ==============================================================================

import argparse
import json
import math
import os
import re
import sys

CHAINS       = 4
MARGIN       = 256
BALANCE      = 4
LOCKUP_CHAIN = 3

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PDK_ROOT    = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_DIR    = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
SRAM_MODEL  = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/verilog",
                           os.environ.get("SRAM_MACRO", "sky130_sram_1kbyte_1rw1r_8x1024_8") + ".v")

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
BUFFERS     = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
INVERTERS   = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
LATCHES     = re.compile(r"sky130_fd_sc_hd__dlx(tn|tp|bn)_\d+$")


def fail(message):
    print(f"scan check: FAIL, {message}")
    sys.exit(1)


# ==============================================================================
# Netlist
# ==============================================================================

IDENTIFIER = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE   = re.compile(r"^(\S+)\s+" + IDENTIFIER + r"\s*\((.*)\)$", re.S)
PIN        = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN     = re.compile(r"^assign\s+" + IDENTIFIER + r"\s*=\s*" + IDENTIFIER + r"$", re.S)
DECLARE    = re.compile(r"^(input|output|inout|wire)\b")


def name(text):
    return text.strip()


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    start = re.search(r"\bmodule\s+trig_top\b[^;]*;", text, re.S)
    if not start:
        fail(f"{path} has no module trig_top")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"{path} has no endmodule after trig_top")

    cells   = {}
    drivers = {}
    aliases = {}
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement or DECLARE.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[name(match.group(1))] = name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        master, instance, body = match.group(1), name(match.group(2)), match.group(3)
        pins = {pin: value for pin, value in PIN.findall(body)}
        cells[instance] = (master, pins)
        for pin, value in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            nets = value.strip("{}").split(",") if value.startswith("{") else [value]
            for net in nets:
                drivers[name(net)] = (instance, pin)
    return cells, drivers, aliases


# ==============================================================================
# Trace
# ==============================================================================

# Each chain is followed back from its scan_out port, through buffers,
# inverters and the lockup latch, to its scan_in port.
def trace(chain, cells, drivers, aliases):
    net      = f"scan_out[{chain}]"
    flops    = []
    latches  = []
    inverted = False
    seen     = set()
    while True:
        while net in aliases:
            net = aliases[net]
        if net == f"scan_in[{chain}]":
            break
        if net in seen:
            return None, f"loop at net {net}"
        seen.add(net)
        if net not in drivers:
            return None, f"net {net} has no cell driver"
        instance, pin = drivers[net]
        master, pins = cells[instance]
        if "SCD" in pins:
            flops.append(instance)
            inverted ^= pin == "Q_N"
            net = name(pins["SCD"])
        elif LATCHES.match(master):
            latches.append(instance)
            net = name(pins["D"])
        elif BUFFERS.match(master):
            net = name(pins["A"])
        elif INVERTERS.match(master):
            inverted = not inverted
            net = name(pins["A"])
        else:
            return None, f"net {net} is driven by {master} {instance}"
    flops.reverse()
    latches.reverse()
    return {"length": len(flops), "first": flops[0] if flops else None,
            "last": flops[-1] if flops else None, "latches": latches,
            "inverted": inverted, "flops": flops}, None


def prepare(arguments):
    netlist = os.path.abspath(arguments.netlist)
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    for model in (os.path.join(CELL_DIR, "primitives.v"), os.path.join(CELL_DIR, "sky130_fd_sc_hd.v"), SRAM_MODEL):
        if not os.path.isfile(model):
            fail(f"no cell model {model}")
    os.makedirs(arguments.directory, exist_ok=True)

    cells, drivers, aliases = read_netlist(netlist)
    # Spare flops stay off the chains.
    scan_flops = {instance for instance, (master, pins) in cells.items()
                  if "SCD" in pins and not instance.lstrip("\\").startswith("spare_")}
    if not scan_flops:
        fail(f"{netlist} has no scan flops")

    chains   = []
    problems = []
    placed   = {}
    for chain in range(CHAINS):
        result, problem = trace(chain, cells, drivers, aliases)
        if problem:
            problems.append(f"chain {chain} broken, {problem}")
            chains.append(None)
            print(f"trace chain {chain}: BROKEN, {problem}")
            continue
        for flop in result["flops"]:
            placed.setdefault(flop, []).append(chain)
        chains.append(result)
        print(f"trace chain {chain}: {result['length']} flops, {result['first']} to {result['last']}"
              + (f", lockup {' '.join(result['latches'])}" if result["latches"] else "")
              + (", INVERTED" if result["inverted"] else ""))
        if result["inverted"]:
            problems.append(f"chain {chain} inverts")
        latches = len(result["latches"])
        if latches != (1 if chain == LOCKUP_CHAIN else 0):
            problems.append(f"chain {chain} has {latches} lockup latches")

    shared = [flop for flop, members in placed.items() if len(members) > 1]
    if shared:
        problems.append(f"{len(shared)} flops on two chains, {shared[0]} first")
    if all(chains):
        missing = sorted(scan_flops - set(placed))
        if missing:
            problems.append(f"{len(missing)} scan flops on no chain, {missing[0]} first")
        lengths = [result["length"] for result in chains]
        print(f"trace balance: {min(lengths)} to {max(lengths)} flops, limit {BALANCE}")
        if max(lengths) - min(lengths) > BALANCE:
            problems.append(f"chains differ by {max(lengths) - min(lengths)} flops")

    # The shift runs for the balanced length plus the margin, whatever the
    # trace found, so a broken chain is still simulated.
    cycles = math.ceil(len(scan_flops) / CHAINS) + BALANCE + MARGIN
    print(f"trace: {len(scan_flops)} scan flops, {cycles} shift cycles")

    # Flops and latches get 1 ns from clock to output. In zero delay a flop
    # behind a deeper clock branch would take its neighbour's new value.
    sources = [
        "+define+FUNCTIONAL",
        "+define+UNIT_DELAY=#1",
        f"+define+SCAN_CYCLES={cycles}",
        f"+define+SCAN_MARGIN={MARGIN}",
        f"+define+SCAN_BALANCE={BALANCE}",
        os.path.join(CELL_DIR, "primitives.v"),
        os.path.join(CELL_DIR, "sky130_fd_sc_hd.v"),
        SRAM_MODEL,
        netlist,
        os.path.join(PROJECT_DIR, "tb", "trig_scan_tb.sv"),
    ]
    with open(os.path.join(arguments.directory, "sources.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    with open(os.path.join(arguments.directory, "trace.json"), "w") as handle:
        json.dump({"netlist": netlist, "scan_flops": len(scan_flops), "cycles": cycles,
                   "chains": [None if result is None else {key: value for key, value in result.items() if key != "flops"}
                              for result in chains],
                   "problems": problems}, handle, indent=2)


# ==============================================================================
# Verdict
# ==============================================================================

CHAIN_LINE   = re.compile(r"^scan chain (\d+): (length (\d+)|BROKEN)")
BALANCE_LINE = re.compile(r"^scan balance: ")
RESULT_LINE  = re.compile(r"\bscan shift: (PASS|FAIL)")


def judge(arguments):
    trace_file = os.path.join(arguments.directory, "trace.json")
    log_file   = os.path.join(arguments.directory, "shift.log")
    for path in (trace_file, log_file):
        if not os.path.isfile(path):
            fail(f"no {path}")
    with open(trace_file) as handle:
        traced = json.load(handle)

    measured = {}
    results  = set()
    with open(log_file) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("scan") and not RESULT_LINE.search(line):
                continue
            print(line)
            match = CHAIN_LINE.match(line)
            if match:
                measured[int(match.group(1))] = int(match.group(3)) if match.group(3) else None
            elif RESULT_LINE.search(line):
                results.add(RESULT_LINE.search(line).group(1))
            elif not BALANCE_LINE.match(line):
                fail(f"unparsed line in {log_file}: {line}")

    problems = list(traced["problems"])
    if arguments.status != 0:
        problems.append(f"simulator exit status {arguments.status}")
    if results != {"PASS"}:
        problems.append("testbench reports FAIL" if "FAIL" in results else "no PASS line from the testbench")
    for chain in range(CHAINS):
        expected = traced["chains"][chain]["length"] if traced["chains"][chain] else None
        if chain not in measured:
            problems.append(f"no length for chain {chain} in the log")
        elif measured[chain] is not None and expected is not None and measured[chain] != expected:
            problems.append(f"chain {chain} shifts through {measured[chain]} flops, the netlist links {expected}")

    if problems:
        for problem in problems:
            print(f"scan check: {problem}")
        fail(f"{len(problems)} problem{'s' if len(problems) > 1 else ''} on {traced['netlist']}")
    print(f"scan check: PASS, {traced['cycles']} cycles on {traced['netlist']}")


# ==============================================================================
# Command line
# ==============================================================================

parser   = argparse.ArgumentParser(description="Scan chain trace and shift simulation verdict")
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("prepare", help="trace the chains and write the simulator's file list")
command.add_argument("netlist")
command.add_argument("directory")
command.set_defaults(run=prepare)

command = commands.add_parser("judge", help="compare the simulated shift with the trace")
command.add_argument("directory")
command.add_argument("--status", type=int, required=True, help="exit status of the simulator")
command.set_defaults(run=judge)

arguments = parser.parse_args()
arguments.run(arguments)
