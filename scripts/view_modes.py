#!/usr/bin/env python3
# ==============================================================================
# view_modes.py    Test pin constants of the hand-off views
# ==============================================================================
"""Prints each level's case analysis in its mode SDCs and the Liberty arcs of
scan_en and scan_mode, and fails where a view does not hold the pins at its
mode's constants.

Usage: view_modes.py LABEL=VIEWS_DIR [LABEL=VIEWS_DIR ...]
"""

import os
import re
import sys

TEST_PINS = ("scan_en", "scan_mode")
MODE_VALUES = {"func": "0", "shift": "1"}
CORNERS = ("slow", "typical", "fast")


def case_analysis(path):
    values = {}
    lines = []
    with open(path) as sdc:
        for line in sdc:
            if not line.startswith("set_case_analysis"):
                continue
            lines.append(line.strip())
            match = re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            if not match:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            for port in match.group(2).split():
                values[port] = match.group(1)
    return lines, values


def test_pin_arcs(path):
    """Timing groups under a test pin, or related to one, as 'pin from related: kind'."""
    with open(path) as lib:
        text = lib.read()
    groups = []
    pin = None
    pins_seen = set()
    tokens = (r'\bpin\s*\(\s*"?(?P<pin>[^")\s]+)"?\s*\)'
              r'|(?P<timing>\btiming\s*\(\s*\))'
              r'|\brelated_pin\s*:\s*"(?P<related>[^"]+)"'
              r'|\btiming_type\s*:\s*(?P<kind>\w+)')
    for match in re.finditer(tokens, text):
        if match.group("pin"):
            pin = match.group("pin")
            pins_seen.add(pin)
        elif match.group("timing"):
            groups.append({"pin": pin, "related": "", "kind": "combinational"})
        elif groups and match.group("related"):
            groups[-1]["related"] = match.group("related")
        elif groups and match.group("kind"):
            groups[-1]["kind"] = match.group("kind")
    missing = [name for name in TEST_PINS if name not in pins_seen]
    if missing:
        raise ValueError(f"{path}: no pin {', '.join(missing)}")
    if not groups:
        raise ValueError(f"{path}: no timing group")
    return [f"{group['pin']} from {group['related']}: {group['kind']}" for group in groups
            if group["pin"] in TEST_PINS or group["related"] in TEST_PINS]


def main(arguments):
    if not arguments:
        print(__doc__.strip())
        return 2
    faults = 0
    for argument in arguments:
        label, _, views = argument.partition("=")
        print(f"{label}:")
        for mode, value in MODE_VALUES.items():
            path = os.path.join(views, f"trig_top_{mode}.sdc")
            try:
                lines, values = case_analysis(path)
            except (OSError, ValueError) as error:
                print(f"  FAIL {error}")
                faults += 1
                continue
            for line in lines or ["(no set_case_analysis)"]:
                print(f"  {mode} SDC: {line}")
            wrong = [pin for pin in TEST_PINS if values.get(pin) != value]
            if wrong:
                print(f"  FAIL {mode} SDC does not hold {' and '.join(wrong)} at {value}")
                faults += 1
        for corner in CORNERS:
            path = os.path.join(views, f"trig_top_{corner}.lib")
            try:
                arcs = test_pin_arcs(path)
            except (OSError, ValueError) as error:
                print(f"  FAIL {error}")
                faults += 1
                continue
            print(f"  {corner} Liberty: {len(arcs)} arcs of scan_en and scan_mode")
            for arc in arcs:
                print(f"    {arc}")
            if arcs:
                print(f"  FAIL {corner} Liberty times the test pins, which the functional mode holds at 0")
                faults += 1
    print("VIEW MODES FAIL" if faults else "VIEW MODES PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
