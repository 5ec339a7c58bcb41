# Pin map of l2p from the routed layout's DEF, the RTL's ports and the written constraints of each mode
import argparse
import re

import docutils.core
import docutils.nodes

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--rtl", required=True, help="top-level RTL")
parser.add_argument("--spec", required=True, help="specification with the port table")
parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE", help="constraints of one mode, as write_sdc gives them")
parser.add_argument("--out", required=True)
args = parser.parse_args()

EDGES = ["west", "north", "east", "south"]


def fail(message):
    raise SystemExit(f"pin-map: {message}")


# Layout: die, units and the PINS section
die = None
units = None
pins = {}
with open(args.def_file) as def_file:
    text = ""
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("PINS") or text:
            text += line
            if line.startswith("END PINS"):
                break
if units is None or die is None or not text:
    fail(f"{args.def_file} has no UNITS, DIEAREA or PINS")
if die[0] != 0 or die[1] != 0:
    fail("the die does not start at the origin")
width, height = die[2], die[3]

for statement in re.split(r"\n\s*- ", "\n" + text.split("\n", 1)[1])[1:]:
    name = statement.split()[0]
    header = re.search(r"\+ DIRECTION (\w+) \+ USE (\w+)", statement)
    origin = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    rects = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    if header is None or origin is None or not rects:
        fail(f"pin {name} has no direction, use, placement or shape")
    if origin.group(3) != "N":
        fail(f"pin {name} has orientation {origin.group(3)}; only N is read")
    x0, y0 = int(origin.group(1)), int(origin.group(2))
    shapes = [(layer, x0 + int(a), y0 + int(b), x0 + int(c), y0 + int(d)) for layer, a, b, c, d in rects]
    pins[name] = {"direction": header.group(1).lower(), "use": header.group(2).lower(), "shapes": shapes}

# RTL ports, bit by bit
rtl_text = re.sub(r"//[^\n]*", "", open(args.rtl).read())
module = re.search(r"\bmodule\s+\w+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", rtl_text, re.S)
if module is None:
    fail(f"no module header in {args.rtl}")
rtl_ports = {}
for direction, high, low, name in re.findall(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", module.group(1)):
    if high:
        for bit in range(int(low), int(high) + 1):
            rtl_ports[f"{name}[{bit}]"] = (name, direction)
    else:
        rtl_ports[name] = (name, direction)

signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in {"power", "ground"}}
missing = sorted(set(rtl_ports) - set(signal_pins))
extra = sorted(set(signal_pins) - set(rtl_ports))
if missing or extra:
    fail(f"the layout and the RTL differ: {len(missing)} RTL ports without a pin ({' '.join(missing[:5])}), "
         f"{len(extra)} pins not in the RTL ({' '.join(extra[:5])})")
for name, pin in signal_pins.items():
    if pin["direction"] != rtl_ports[name][1]:
        fail(f"{name} is {pin['direction']} in the layout and {rtl_ports[name][1]} in the RTL")

# Interfaces: the use of each port in the specification's port table
document = docutils.core.publish_doctree(open(args.spec).read(), settings_overrides={"report_level": 5})
interfaces = {}
for table in document.findall(docutils.nodes.table):
    rows = [[entry.astext().strip() for entry in row.findall(docutils.nodes.entry)] for row in table.findall(docutils.nodes.row)]
    if not rows or [cell.lower() for cell in rows[0]] != ["edge", "port", "dir", "width", "use"]:
        continue
    for cells in rows[1:]:
        names = [name.strip() for name in cells[1].split(",")]
        use = cells[4].split(";")[0].strip()
        parts = [part.strip() for part in use.split(", ")]
        for index, name in enumerate(names):
            interfaces[name] = parts[index] if len(parts) == len(names) else use
if not interfaces:
    fail(f"no port table (edge, port, dir, width, use) in {args.spec}")
unknown = sorted({base for base, direction in rtl_ports.values()} - set(interfaces))
if unknown:
    fail(f"ports missing from the port table of {args.spec}: {' '.join(unknown)}")

# Constraints of each mode
modes = []
budgets = {}
drivers = {}
loads = {}
notes = {}
periods = {}
clock_ports = {}


def port_list(text):
    return re.findall(r"\[get_ports \{([^}]*)\}\]", text)


for item in args.sdc:
    mode, _, path = item.partition("=")
    if not path:
        fail(f"--sdc {item} is not MODE=FILE")
    modes.append(mode)
    lines = open(path).read().replace("\\\n", " ").splitlines()
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command == "create_clock":
            clock = re.search(r"-name (\S+) -period ([0-9.]+)", line)
            periods[mode, clock.group(1)] = float(clock.group(2))
            for port in port_list(line):
                clock_ports[port] = clock.group(1)
        elif command in {"set_input_delay", "set_output_delay"}:
            delay = re.match(r"\S+ (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\](.*)", line)
            if delay is None or re.search(r"-rise|-fall|-clock_fall", line):
                fail(f"{path}: '{line[:100]}' not understood")
            sides = ["min", "max"] if not re.search(r"-(min|max)\b", delay.group(3)) else [re.search(r"-(min|max)\b", delay.group(3)).group(1)]
            for port in port_list(line):
                for side in sides:
                    budgets.setdefault((mode, port), {})["clock"] = delay.group(2)
                    budgets[mode, port][side] = float(delay.group(1))
        elif command == "set_driving_cell":
            cell = re.search(r"-lib_cell (\S+)", line).group(1)
            for port in port_list(line):
                drivers[mode, port] = cell
        elif command == "set_load":
            value = re.search(r"-pin_load ([0-9.]+)", line).group(1)
            for port in port_list(line):
                loads[mode, port] = f"{float(value):g} fF"
        elif command == "set_max_delay" and "get_ports" in line.split("-to")[0]:
            value = float(words[-1])
            for port in port_list(line.split("-to")[0]):
                notes.setdefault((mode, port), []).append(f"max delay {value:g} ps")
        elif command == "set_false_path" and "get_ports" in line:
            side = "setup" if "-setup" in line else "hold" if "-hold" in line else None
            for port in port_list(line):
                notes.setdefault((mode, port), []).append(f"no {side} check" if side else "false path")


def budget_text(mode, port):
    budget = budgets.get((mode, port))
    if budget is None or "max" not in budget:
        return "-"
    period = periods.get((mode, budget["clock"]))
    text = f"{budget['max']:g}"
    if period and budget["max"] <= period:
        text += f" ({100.0 * budget['max'] / period:.1f}%)"
    if budget.get("min", 0.0) != 0.0:
        text += f" min {budget['min']:g}"
    return text


def edge_of(shape):
    _, x_low, y_low, x_high, y_high = shape
    touching = [name for name, hit in zip(EDGES, [x_low <= 0, y_high >= height, x_high >= width, y_low <= 0]) if hit]
    if len(touching) != 1:
        fail(f"a pin shape at ({x_low}, {y_low}) touches {len(touching)} die edges")
    return touching[0]


# Rows, by edge and along it
rows = []
for name, pin in signal_pins.items():
    if len(pin["shapes"]) != 1:
        fail(f"{name} has {len(pin['shapes'])} shapes")
    shape = pin["shapes"][0]
    edge = edge_of(shape)
    x = (shape[1] + shape[3]) / 2 / units
    y = (shape[2] + shape[4]) / 2 / units
    clocks = {budgets[mode, name]["clock"] for mode in modes if (mode, name) in budgets}
    clock = ",".join(sorted(clocks)) if clocks else "-"
    if name in clock_ports:
        clock = f"source of {clock_ports[name]}"
    note = []
    for text in sorted({text for mode in modes for text in notes.get((mode, name), [])}):
        having = [mode for mode in modes if text in notes.get((mode, name), [])]
        note.append(text if len(having) == len(modes) else f"{text} in {', '.join(having)}")
    rows.append({"port": name, "direction": pin["direction"], "interface": interfaces[rtl_ports[name][0]], "edge": edge,
                 "layer": shape[0], "x": x, "y": y, "clock": clock,
                 "budgets": [budget_text(mode, name) for mode in modes], "note": "; ".join(note) or "-"})
rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["y"] if row["edge"] in {"west", "east"} else row["x"], row["port"]))

# Driver and load assumed, given once when every port shares them
driver_values = sorted(set(drivers.values()))
load_values = sorted(set(loads.values()))
uniform = len(driver_values) <= 1 and len(load_values) <= 1
inputs = [name for name, pin in signal_pins.items() if pin["direction"] == "input"]
outputs = [name for name, pin in signal_pins.items() if pin["direction"] == "output"]
undriven = [name for name in inputs if not any((mode, name) in drivers for mode in modes)]
unloaded = [name for name in outputs if not any((mode, name) in loads for mode in modes)]

# Supply pins: straps with their centre lines
supplies = []
for name, pin in sorted(pins.items()):
    if pin["use"] not in {"power", "ground"}:
        continue
    straps = sorted({(shape[0], shape[1], shape[3]) for shape in pin["shapes"]
                     if shape[4] - shape[2] >= height - 2 * (shape[3] - shape[1])})
    if not straps:
        fail(f"supply pin {name} has no full-height strap")
    centres = [(low + high) / 2 / units for _, low, high in straps]
    gaps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
    supplies.append([name, ",".join(sorted({layer for layer, _, _ in straps})), str(len(straps)),
                     f"{(straps[0][2] - straps[0][1]) / units:g}", " ".join(f"{gap:g}" for gap in gaps),
                     " ".join(f"{centre:.3f}" for centre in centres)])

# Map
columns = ["port", "dir", "interface", "edge", "layer", "x_um", "y_um", "clock"] + [f"{mode}_max_ps" for mode in modes] + ["note"]
if not uniform:
    columns.insert(-1, "driver_or_load")
table = []
for row in rows:
    cells = [row["port"], row["direction"], row["interface"], row["edge"], row["layer"], f"{row['x']:.3f}", f"{row['y']:.3f}",
             row["clock"]] + row["budgets"] + [row["note"]]
    if not uniform:
        cells.insert(-1, drivers.get((modes[0], row["port"])) or loads.get((modes[0], row["port"])) or "-")
    table.append(cells)
column_widths = [max(len(cells[index]) for cells in table + [columns]) for index in range(len(columns))]
counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGES}
with open(args.out, "w") as out:
    out.write(f"# Pin map of l2p, generated by scripts/pin_map.py (make pin-map) from {args.def_file}, {args.rtl},\n")
    out.write(f"# the port table of {args.spec} and the written constraints of each mode "
              f"({', '.join(args.sdc)}).\n")
    out.write(f"# Die {width / units:g} x {height / units:g} um, origin at the lower left. Positions are pin shape centres.\n")
    out.write("# Budgets are the maximum input or output delay, counted from the clock's mean arrival at the block's\n")
    out.write("# registers, with their share of the clock period where it is less; every minimum delay is 0 unless the budget says.\n")
    if uniform:
        out.write(f"# Inputs are driven by {driver_values[0] if driver_values else 'no cell'}, "
                  f"and outputs see {load_values[0] if load_values else 'no load'}.\n")
    if undriven:
        out.write(f"# Inputs without a driving cell: {' '.join(sorted(undriven))}\n")
    if unloaded:
        out.write(f"# Outputs without a load: {' '.join(sorted(unloaded))}\n")
    out.write(f"# Signal pins: {len(rows)} ({', '.join(f'{edge} {counts[edge]}' for edge in EDGES)}).\n\n")
    for cells in [columns] + table:
        out.write("  ".join(cell.ljust(column_width) for cell, column_width in zip(cells, column_widths)).rstrip() + "\n")
    out.write("\nSupply pins: straps over the full height of the die\n\n")
    supply_columns = ["net", "layer", "straps", "width_um", "pitch_um", "x_centres_um"]
    supply_widths = [max(len(cells[index]) for cells in supplies + [supply_columns]) for index in range(len(supply_columns))]
    for cells in [supply_columns] + supplies:
        out.write("  ".join(cell.ljust(supply_width) for cell, supply_width in zip(cells, supply_widths)).rstrip() + "\n")
print(f"pin-map: {len(rows)} signal pins ({', '.join(f'{edge} {counts[edge]}' for edge in EDGES)}), "
      f"{len(supplies)} supply nets; map in {args.out}")
