# ==============================================================================
# splice_nets.py    Routed ECO nets spliced into the patched DEF
# ==============================================================================

import argparse
import re
import sys

LAYER_STACK = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
WIRE_KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "+", "(", ")"}


def fail(message):
    sys.exit(f"splice_nets: {message}")


def section(lines, name, required=True):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    if start is None:
        if required:
            fail(f"no {name} section")
        return None, None
    end = lines.index(f"END {name}\n", start)
    return start, end


def entries(lines, name, required=True):
    start, end = section(lines, name, required)
    if start is None:
        return {}
    found = {}
    current = None
    for number in range(start + 1, end):
        match = re.match(r"\s*- (\S+)", lines[number])
        if match:
            current = match.group(1)
            found[current] = [number, number + 1]
        elif current is None:
            fail(f"line {number + 1} of {name} belongs to no entry")
        else:
            found[current][1] = number + 1
    return found


def entry_text(lines, span):
    return "".join(lines[span[0]:span[1]])


def connections(text):
    head = text.split("+ ROUTED")[0].rstrip().rstrip(";")
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)), head.split("+", 1)[-1].split()


# ------------------------------------------------------------------------------
# Via layers
# ------------------------------------------------------------------------------

def lef_via_layers(path):
    layers = {}
    current = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            current = words[1]
            layers[current] = []
        elif current and len(words) >= 2 and words[0] == "LAYER":
            layers[current].append(words[1])
        elif current and words[:2] == ["END", current]:
            current = None
    return layers


def def_vias(lines):
    vias = {}
    for name, span in entries(lines, "VIAS", required=False).items():
        text = entry_text(lines, span)
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        vias[name] = (text, list(match.groups()) if match else [])
    return vias


def wiring_layers(text):
    wiring = text.split("+ ROUTED", 1)[1]
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    layers, vias = set(), set()
    for index, token in enumerate(tokens):
        if index == 0:
            layers.add(token)
        elif token == "NEW":
            layers.add(tokens[index + 1])
        elif tokens[index - 1] == ")" and token not in WIRE_KEYWORDS and not token.lstrip("-").isdigit():
            vias.add(token)
    return layers, vias


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("patched")
parser.add_argument("routed")
parser.add_argument("nets")
parser.add_argument("output")
parser.add_argument("--lef", required=True)
parser.add_argument("--top-layer", required=True)
arguments = parser.parse_args()
allowed = LAYER_STACK[:LAYER_STACK.index(arguments.top_layer) + 1]

patched = open(arguments.patched).readlines()
routed = open(arguments.routed).readlines()
kinds = {}
for number, line in enumerate(open(arguments.nets), 1):
    words = line.split()
    if len(words) != 2 or words[1] not in ("new", "rerouted", "tapped"):
        fail(f"{arguments.nets} line {number} is not a net and its kind")
    kinds[words[0]] = words[1]
changed = list(kinds)
if not changed:
    fail(f"{arguments.nets} names no net")

patched_nets = entries(patched, "NETS")
routed_nets = entries(routed, "NETS")

# ------------------------------------------------------------------------------
# Cells and other nets
# ------------------------------------------------------------------------------

start, end = section(patched, "COMPONENTS")
patched_cells = patched[start:end]
start, end = section(routed, "COMPONENTS")
if routed[start:end] != patched_cells:
    fail("the routed DEF's cells differ from the patched DEF's")
cell_count = len(entries(patched, "COMPONENTS"))

if set(patched_nets) != set(routed_nets):
    fail("the two DEFs hold different nets")
for name, span in routed_nets.items():
    if name not in changed and "+ ROUTED" in entry_text(routed, span):
        fail(f"{name} is not a changed net but has wiring in the routed DEF")

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

lef_vias = lef_via_layers(arguments.lef)
patched_vias = def_vias(patched)
routed_vias = def_vias(routed)
new_vias = {}
used_layers = set()
replacements = {}

for name in changed:
    if name not in patched_nets:
        fail(f"changed net {name} is not in {arguments.patched}")
    old = entry_text(patched, patched_nets[name])
    new = entry_text(routed, routed_nets[name])
    tapped = kinds[name] == "tapped"
    if tapped and "+ ROUTED" not in old:
        fail(f"tapped net {name} has no wiring in {arguments.patched}")
    if not tapped and "+ ROUTED" in old:
        fail(f"changed net {name} still has wiring in {arguments.patched}")
    if connections(old) != connections(new):
        fail(f"changed net {name} has other pins in the routed DEF")
    if "+ ROUTED" not in new:
        if tapped:
            fail(f"tapped net {name} has no branch in the routed DEF")
        replacements[name] = new
        continue

    layers, vias = wiring_layers(new)
    for via in vias:
        if via in lef_vias:
            layers.update(lef_vias[via])
        elif via in routed_vias:
            if via in patched_vias and patched_vias[via][0] != routed_vias[via][0]:
                fail(f"via {via} has another definition in the routed DEF")
            if via not in patched_vias:
                new_vias[via] = routed_vias[via][0]
            layers.update(routed_vias[via][1])
        else:
            fail(f"via {via} of {name} is defined neither in the LEF nor in the DEF")
    outside = sorted(layers - set(allowed))
    if outside:
        fail(f"{name} is routed on {' '.join(outside)}, above {arguments.top_layer}")
    used_layers |= layers
    if tapped:
        # The base wiring stays as it is, and the branch follows it
        old_body, old_end = old.rstrip().rsplit(";", 1)
        new_body = new.rstrip().rsplit(";", 1)[0]
        if old_end.strip() or "+ ROUTED" not in new_body or new_body.count("+ ROUTED") != 1:
            fail(f"tapped net {name} cannot be joined with its branch")
        branch = new_body.split("+ ROUTED", 1)[1]
        if re.search(r"\+ (?!ROUTED)", branch) or re.search(r"\+ (?!ROUTED)", old_body.split("+ ROUTED", 1)[1]):
            fail(f"tapped net {name} has properties after its wiring")
        new = old_body.rstrip() + "\n      NEW" + branch.rstrip() + " ;\n"
    replacements[name] = new

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

output = list(patched)
for name, text in sorted(replacements.items(), key=lambda item: -patched_nets[item[0]][0]):
    first, last = patched_nets[name]
    output[first:last] = [text]

if new_vias:
    start, end = section(output, "VIAS", required=False)
    if start is None:
        fail(f"{arguments.patched} has no VIAS section for the new vias")
    count = int(output[start].split()[1]) + len(new_vias)
    output[end:end] = [new_vias[via] for via in sorted(new_vias)]
    output[start] = f"VIAS {count} ;\n"

with open(arguments.output, "w") as handle:
    handle.writelines(output)

layers = " ".join(layer for layer in LAYER_STACK if layer in used_layers)
counts = ", ".join(f"{kind} {sum(1 for value in kinds.values() if value == kind)}"
                   for kind in ("new", "rerouted", "tapped"))
print(f"metal ECO: cells {cell_count} (unchanged), nets changed {len(changed)} ({counts}), "
      f"new wiring on {layers or 'no layer'}")
