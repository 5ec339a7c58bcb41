# Compares a streamed GDS with its DEF and the stream log
import argparse
import collections
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--tech", required=True, help="the .lyt used for streaming")
parser.add_argument("--log", required=True, help="the stream log")
parser.add_argument("--allow-empty", default="", help="cells that may stream empty (regular expression)")
args = parser.parse_args()

failures = []
allow_empty = re.compile(args.allow_empty) if args.allow_empty else None


def allowed_empty(name):
    return allow_empty is not None and allow_empty.fullmatch(name) is not None


# Stream log
# Every line must be known. The DEF is written in 1 nm units and the
# platform's .lyt reads at 0.25 nm, which holds every coordinate exactly, so
# that warning is the only reader warning that may pass.
known = [
    re.compile(r"\[INFO\] "),
    re.compile(r"\t\S+\.gds$"),
    re.compile(r"Warning: DEF UNITS does not match reader DBU \(DEF UNITS is 1000 "),
]
unknown = collections.Counter()
with open(args.log) as log:
    for line in log:
        line = line.rstrip("\n")
        if not line.strip() or any(pattern.match(line) for pattern in known):
            continue
        empty = re.fullmatch(r"\[WARNING\] LEF Cell '(.+)' ignored\. Matches GDS_ALLOW_EMPTY\.", line)
        if empty and allowed_empty(empty.group(1)):
            continue
        unknown[re.sub(r"\s*\(line=.*\)$", "", line.strip())] += 1
for line, count in unknown.items():
    failures.append(f"stream log ({count} times): {line}" if count > 1 else f"stream log: {line}")

# DEF: design, components and the vias of every net
design = None
components = None
via_uses = collections.Counter()
keywords = {"NEW", "RECT", "VIRTUAL", "MASK", "+", "-", ";", "(", ")"}
orientations = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
with open(args.def_file) as def_file:
    section = None
    tokens = []
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "COMPONENTS":
            components = int(words[1])
        elif words[0] in ("NETS", "SPECIALNETS"):
            section = words[0]
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        if section:
            line_tokens = line.replace("(", " ( ").replace(")", " ) ").split()
            tokens.extend(line_tokens)
            if ";" not in line_tokens:
                continue
            # A via follows a routing point: ( x y ) [MASK n] NAME [orient] [DO n BY m STEP x y]
            for index, token in enumerate(tokens[:-1]):
                if token != ")":
                    continue
                position = index + 1
                if tokens[position] == "MASK":
                    position += 2
                if position >= len(tokens) or tokens[position] in keywords:
                    continue
                name = tokens[position]
                count = 1
                following = tokens[position + 1:position + 6]
                if following and following[0] in orientations:
                    following = following[1:]
                if len(following) >= 4 and following[0] == "DO" and following[2] == "BY":
                    count = int(following[1]) * int(following[3])
                via_uses[name] += count
            tokens = []
if design is None or components is None:
    failures.append(f"{args.def_file}: no DESIGN or COMPONENTS statement")
if not via_uses:
    failures.append(f"{args.def_file}: no via found in NETS or SPECIALNETS")

# Cut layers, by the .lyt's LEF/DEF layer map
with open(args.tech) as tech:
    layer_map = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", tech.read(), re.S).group(1)
cut_layers = {}
for name, layer, datatype in re.findall(r"'(V\d+) : (\d+)/(\d+)'", layer_map):
    cut_layers[(int(layer), int(datatype))] = name
if not cut_layers:
    failures.append(f"{args.tech}: no via layer in the LEF/DEF layer map")

# GDS
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    failures.append(f"top cells {tops}, expected [{design}]")
top = layout.cell(design) if design in tops else layout.top_cells()[0]

instances = collections.Counter()
for instance in top.each_inst():
    instances[instance.cell.name] += instance.size()

cell_instances = sum(count for name, count in instances.items() if not name.startswith("VIA_"))
if cell_instances != components:
    failures.append(f"{cell_instances} cell instances in the GDS, {components} components in the DEF")

layer_vias = collections.Counter()
for name, uses in sorted(via_uses.items()):
    cell_name = "VIA_" + name
    placed = instances.get(cell_name, 0)
    if placed != uses:
        failures.append(f"via {name}: {uses} in the DEF, {placed} in the GDS")
        continue
    cell = layout.cell(cell_name)
    cuts = [cut_layers[key] for key in sorted(cut_layers)
            if layout.find_layer(*key) is not None and not cell.shapes(layout.find_layer(*key)).is_empty()]
    if not cuts:
        failures.append(f"via {name}: no shape on a via layer")
    for cut in cuts:
        layer_vias[cut] += uses

empty_cells = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
for name in empty_cells:
    if not allowed_empty(name):
        failures.append(f"cell {name} is empty")

# Summary
print(f"gds: {args.gds} from {args.def_file}, top cell {top.name}, {layout.cells()} cells")
print(f"instances: {cell_instances} in the GDS, {components} DEF components")
print(f"vias: {sum(instances[f'VIA_{name}'] for name in via_uses)} in the GDS, "
      f"{sum(via_uses.values())} in the DEF, {len(via_uses)} kinds")
by_number = sorted(layer_vias.items(), key=lambda item: int(item[0][1:]))
print("via layers: " + (", ".join(f"{name} {count}" for name, count in by_number) or "none"))
print("empty cells: " + (" ".join(empty_cells) or "none"))
for failure in failures:
    print("FAIL " + failure)
print("gds check: " + ("FAIL" if failures else "pass"))
sys.exit(1 if failures else 0)
