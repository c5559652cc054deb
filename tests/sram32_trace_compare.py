#!/usr/bin/env python3
# ==============================================================================
# sram32_trace_compare.py    Line-by-line comparison of two SRAM read traces
# ==============================================================================

import re
import sys

LINE = re.compile(r"^(\d+) ([01]) ([01xz]{32})$")
SHOWN = 3


def read_trace(path, expected_lines):
    with open(path) as handle:
        rows = handle.read().splitlines()
    if len(rows) != expected_lines:
        sys.exit(f"{path}: {len(rows)} lines, {expected_lines} expected")
    samples = []
    for number, row in enumerate(rows, 1):
        match = LINE.match(row)
        if not match:
            sys.exit(f"{path}:{number}: unparsed line '{row}'")
        samples.append(match.groups())
    return samples


if len(sys.argv) != 4:
    sys.exit("usage: sram32_trace_compare.py KIT_TRACE MODEL_TRACE LINES")

kit = read_trace(sys.argv[1], int(sys.argv[3]))
model = read_trace(sys.argv[2], int(sys.argv[3]))

# Both runs must have sampled the same steps in the same order
for kit_sample, model_sample in zip(kit, model):
    if kit_sample[:2] != model_sample[:2]:
        sys.exit(f"sample order differs at step {kit_sample[0]} port {kit_sample[1]}")

differing = [(kit_sample, model_sample[2]) for kit_sample, model_sample in zip(kit, model)
             if kit_sample[2] != model_sample[2]]
words = sum(1 for sample in kit if "x" not in sample[2] and "z" not in sample[2])
partial = sum(1 for sample in kit if "x" in sample[2] and ("0" in sample[2] or "1" in sample[2]))

print(f"compared {len(kit)} lines, {len(differing)} differ, {words} whole words, {partial} partly written")
for (step, port, kit_value), model_value in differing[:SHOWN]:
    print(f"  step {step} dout{port}: kit {kit_value}, model {model_value}")
