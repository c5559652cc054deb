#!/usr/bin/env python3
# ==============================================================================
# whole_period_report.py    Table of the whole-period port clock decks
# ==============================================================================
"""Judges the measurements of whole_period.sh's jobs and writes their table.

Usage: whole_period_report.py FOLDER JOB...

For each job the measurements are read from FOLDER/JOB/ngspice.log, in the
order of FOLDER/JOB/measures.cir. A measurement without a value has failed.
Wrong data is a zero bit above 10% of the supply from the port clock's
falling edge to 1 ns after the sampling edge, a one bit below 90% from the
allowed read time to the same end, or a storage node on the wrong side of
half supply after a write. A one bit that crosses half supply later than the
allowed time is late, and so is a precharge that ends after the high phase.
The table goes to FOLDER/summary.txt and to the output, followed by the
precharge's own end and the latest right one bit of each job and port. The
exit status is 1 if any job is missing, or any measurement failed, is wrong
or late.
"""

import re
import sys

PERIOD = 13.333e-9
ALLOWED = 11.7e-9
SUPPLY = {"ss": 1.60, "tt": 1.80, "ff": 1.95}
HIGH = {"period": 1, "long": 2}


def values(log):
    found = {}
    for line in open(log, errors="replace"):
        match = re.match(r"\s*([a-z0-9_]+)\s*=\s*([-+0-9.eE]+)", line)
        if match:
            found.setdefault(match.group(1), float(match.group(2)))
    return found


def judge(name, value, supply, high):
    if re.search(r"_peak_b\d$", name):
        return f"{value:.3f} V" + (" high" if value > 0.1 * supply else ""), value > 0.1 * supply
    if re.search(r"_low_b\d$", name):
        return f"{value:.3f} V" + (" low" if value < 0.9 * supply else ""), value < 0.9 * supply
    if re.search(r"_q[01]$", name):
        wrong = value < 0.5 * supply if name.endswith("q1") else value > 0.5 * supply
        return f"{value:.3f} V" + (" wrong" if wrong else ""), wrong
    if "level" in name:
        return f"{value:.3f} V", False
    if re.search(r"_read_b\d$", name):
        return f"{value * 1e9:.3f} ns" + (" late" if value > ALLOWED else ""), value > ALLOWED
    if name.endswith("_precharge"):
        late = value > high * PERIOD
        return f"{value * 1e9:.3f} ns" + (" late" if late else ""), late
    return f"{value * 1e9:.3f} ns", False


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder, jobs = sys.argv[1], sys.argv[2:]
    bad = False
    rows, columns, notes = {}, [], []
    order = []
    for job in jobs:
        process, variant, _ = job.split("_")
        supply, high = SUPPLY[process], HIGH[variant]
        try:
            names = [line.split()[2] for line in open(f"{folder}/{job}/measures.cir")
                     if line.startswith("meas tran")]
            found = values(f"{folder}/{job}/ngspice.log")
            seconds = open(f"{folder}/{job}/seconds").read().strip()
        except OSError as error:
            notes.append(f"{job}: missing ({error.strerror}: {error.filename})")
            bad = True
            continue
        columns.append(job)
        latest, precharge = {}, {}
        for name in names:
            if name not in order:
                order.append(name)
            if name not in found:
                rows.setdefault(name, {})[job] = "failed"
                bad = True
                continue
            text, wrong = judge(name, found[name], supply, high)
            rows.setdefault(name, {})[job] = text
            bad |= wrong
            port = name[1]
            if re.search(r"_read_b\d$", name):
                latest[port] = max(latest.get(port, 0.0), found[name])
            if name.endswith("_precharge"):
                precharge[port] = max(precharge.get(port, 0.0), found[name])
        rows.setdefault("run_time", {})[job] = f"{seconds} s"
        for port in sorted(set(latest) | set(precharge)):
            notes.append(f"{job} port {port}: precharge end {precharge.get(port, 0) * 1e9:.3f} ns "
                         f"after the rise (high phase {high * PERIOD * 1e9:.3f} ns), "
                         f"latest one bit {latest.get(port, 0) * 1e9:.3f} ns after the fall")
    order.append("run_time")
    width = max(len(job) for job in jobs) + 2
    lines = ["measure".ljust(26) + "".join(job.rjust(width) for job in columns)]
    for name in order:
        lines.append(name.ljust(26) + "".join(rows.get(name, {}).get(job, "-").rjust(width)
                                              for job in columns))
    lines += [""] + notes
    text = "\n".join(lines) + "\n"
    with open(f"{folder}/summary.txt", "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
