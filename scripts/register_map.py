# Register map of l2p from the register block and the core's configuration unit, held to the specification's table
import argparse
import re
import sys

import docutils.core
import docutils.nodes

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="top-level RTL, for the instance names")
parser.add_argument("--regs", required=True, help="RTL of the register block")
parser.add_argument("--config", required=True, help="RTL of the core's configuration unit")
parser.add_argument("--spec", required=True, help="specification with the register table")
parser.add_argument("--out", required=True)
args = parser.parse_args()

WORD_BITS = 32


def source(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def find(pattern, text, what, flags=0):
    match = re.search(pattern, text, flags)
    if match is None:
        raise SystemExit(f"register-map: {what} not found in the RTL")
    return match


def number(literal):
    match = re.fullmatch(r"(\d+)'([bdh])([0-9A-Fa-f_]+)", literal.strip())
    if match is None:
        raise SystemExit(f"register-map: constant '{literal}' not understood")
    width, base, digits = match.groups()
    return int(width), int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base])


def bit_range(text):
    """[hi:lo] or [n] as (hi, lo); None for no range."""
    if not text:
        return None
    match = re.fullmatch(r"\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", text.strip())
    if match is None:
        raise SystemExit(f"register-map: bit range '{text}' not understood")
    high = int(match.group(1))
    return high, int(match.group(2)) if match.group(2) is not None else high


def widths(text):
    found = {}
    for declared, name in re.findall(r"^\s*(?:input|output|inout)?\s*(?:wire|reg)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)\s*[,;)\[]",
                                     text, re.M):
        span = bit_range(declared)
        found[name] = span[0] - span[1] + 1 if span else 1
    return found


def address_text(address):
    return f"0x{address:03X}"


def instance_name(text, module):
    return find(rf"\b{module}\s+(\w+)\s*\(", text, f"instance of {module}").group(1)


def block_of(text, start):
    """The begin ... end block that opens at or after start, as text."""
    match = re.compile(r"\bbegin\b").search(text, start)
    if match is None:
        raise SystemExit("register-map: begin not found")
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", text[match.start():]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return text[match.start():match.start() + token.end()]
    raise SystemExit("register-map: begin without end")


def reset_values(text, condition):
    """Targets given a constant in every branch 'if (condition) begin ... end'."""
    values = {}
    branches = [match.start() for match in re.finditer(rf"if\s*\(\s*{condition}\s*\)\s*begin", text)]
    if not branches:
        raise SystemExit(f"register-map: no reset branch 'if ({condition})' in the RTL")
    for start in branches:
        for target, index, literal in re.findall(r"(\w+)(\[\d+\])?\s*<=\s*(\d+'[bdh][0-9A-Fa-f_]+)\s*;", block_of(text, start)):
            values[target + index] = number(literal)[1]
    return values


# Register block
regs = source(args.regs)
config = source(args.config)
top = source(args.top)
regs_instance = instance_name(top, "l2p_regs")
config_instance = instance_name(top, "l2p_config")
regs_widths = widths(regs)

synchronizers = {}
for instance, clock, data, output in re.findall(
        r"\bl2p_sync\s+(\w+)\s*\(\s*\.clk\s*\((\w+)\)\s*,\s*\.d\s*\((\w+)\)\s*,\s*\.q\s*\((\w+)\)\s*\)", regs):
    synchronizers[output] = (instance, clock, data)

reset_wire = find(r"assign\s+reset\s*=\s*~\s*(\w+)\s*;", regs, "register reset").group(1)
if reset_wire not in synchronizers:
    raise SystemExit(f"register-map: the register reset {reset_wire} comes from no synchronizer")
register_reset_pin = synchronizers[reset_wire][2]
register_resets = reset_values(regs, "reset")

selects = {}
for wire, literal in re.findall(r"assign\s+(\w+)\s*=\s*address\s*==\s*(\d+'h[0-9A-Fa-f]+)\s*;", regs):
    selects[wire] = number(literal)[1]
windows = {}
for wire, high, low, literal in re.findall(r"assign\s+(\w+)\s*=\s*address\[(\d+):(\d+)\]\s*==\s*(\d+'[dh][0-9A-Fa-f]+)\s*;", regs):
    windows[wire] = (number(literal)[1] << int(low), 1 << int(low))

registers = {}


def register(address):
    return registers.setdefault(address, {"read": [], "write": [], "command": [], "counter": None})


# Read data: one item of the read case per address, either a constant or a
# concatenation of zeros and register bits
read_case = find(r"case\s*\(\s*address\s*\)(.*?)endcase", regs, "read case of the address", re.S).group(1)
items = re.findall(r"(\d+'h[0-9A-Fa-f]+)\s*:\s*local_data\s*=\s*([^;]+);", read_case)
if not items:
    raise SystemExit("register-map: the read case assigns no local_data")
for literal, expression in items:
    entry = register(number(literal)[1])
    expression = expression.strip()
    if not expression.startswith("{"):
        width, value = number(expression)
        if width != WORD_BITS:
            raise SystemExit(f"register-map: {literal} reads a {width}-bit constant")
        entry["read"].append({"bits": (WORD_BITS - 1, 0), "source": None, "constant": value})
        continue
    parts = [part.strip() for part in expression.strip("{} ").split(",")]
    position = WORD_BITS
    for part in parts:
        zero = re.fullmatch(r"(\d+)'[bdh]0+", part)
        signal = re.fullmatch(r"(\w+)(\[[^\]]+\])?", part)
        if zero:
            position -= int(zero.group(1))
            continue
        if signal is None or signal.group(1) not in regs_widths:
            raise SystemExit(f"register-map: read part '{part}' of {literal} not understood")
        span = bit_range(signal.group(2)) or (regs_widths[signal.group(1)] - 1, 0)
        width = span[0] - span[1] + 1
        entry["read"].append({"bits": (position - 1, position - width), "source": signal.group(1), "slice": span})
        position -= width
    if position != 0:
        raise SystemExit(f"register-map: the read data of {literal} is {WORD_BITS - position} bits wide, not {WORD_BITS}")

# Writes: 'if (write && select) target <= write_data[...]'
for select, target, target_range, data_range in re.findall(
        r"if\s*\(\s*write\s*&&\s*(\w+)\s*\)\s*(\w+)(\[[^\]]+\])?\s*<=\s*write_data(\[[^\]]+\])\s*;", regs):
    if select not in selects:
        raise SystemExit(f"register-map: the write of {target} is selected by {select}, which decodes no address")
    span = bit_range(target_range) or (regs_widths[target] - 1, 0)
    register(selects[select])["write"].append({"bits": bit_range(data_range), "source": target, "slice": span})

# Commands: a write of 1 to a bit that starts a transfer of its own kind
transfer_condition = find(r"assign\s+needs_transfer\s*=\s*write\s*\?\s*\((.*?)\)\s*:", regs, "transfer decode", re.S).group(1)
kinds = dict(re.findall(r"(\w+)\s*\?\s*(TRANSFER_\w+)", find(r"pending_kind\s*<=([^;]+);", regs, "transfer kind").group(1)))
for select, bit in re.findall(r"\(\s*(\w+)\s*&\s*write_data\[(\d+)\]\s*\)", transfer_condition):
    if select not in kinds:
        raise SystemExit(f"register-map: the command selected by {select} has no transfer kind")
    core_targets = re.findall(rf"if\s*\(\s*take\s*&&\s*transfer_kind\s*==\s*{kinds[select]}\s*\)\s*(\w+)\s*<=", config)
    if not core_targets:
        raise SystemExit(f"register-map: the core takes no action on {kinds[select]}")
    register(selects[select])["command"].append({"bits": (int(bit), int(bit)), "source": kinds[select], "core": core_targets})

# Counters: a window of the address whose index goes to the core, where a
# counter array answers through transfer_return
counter_window = find(r"needs_transfer\s*=\s*write\s*\?.*?:\s*(\w+)\s*;", regs, "counter decode", re.S).group(1)
if counter_window not in windows:
    raise SystemExit(f"register-map: the read transfer window {counter_window} decodes no address range")
index_high, index_low = bit_range(find(r"pending_index\s*<=\s*address(\[[^\]]+\])\s*;", regs, "counter index").group(1))
array = find(r"reg\s*\[(\d+):(\d+)\]\s*counter\s*\[(\d+):(\d+)\]\s*;", config, "counter array")
counter_bits = int(array.group(1)) - int(array.group(2)) + 1
counter_count = int(array.group(4)) - int(array.group(3)) + 1
find(r"transfer_return\s*<=\s*counter\[\s*counter_index\s*\]", config, "counter read into transfer_return")
find(r"\?\s*transfer_return\s*:\s*local_data", regs, "transfer_return on the read data")
base, span = windows[counter_window]
if counter_count << index_low != span or (1 << (index_high - index_low + 1)) != counter_count:
    raise SystemExit(f"register-map: {counter_count} counters do not fill the window of {span} bytes at {address_text(base)}")
counter_clock = find(r"always\s*@\s*\(\s*posedge\s+(\w+)\s*\)\s*begin\s*if\s*\(\s*unit_reset\s*\)\s*begin\s*counter\[", config,
                     "counter block").group(1)
gates = dict((output, clock) for clock, output in re.findall(
    r"\bl2p_clock_gate\s+\w+\s*\(\s*\.clk\s*\((\w+)\).*?\.gated_clk\s*\((\w+)\)", config, re.S))
counter_resets = reset_values(config, "unit_reset")
events = {}
for condition, index in re.findall(r"if\s*\(([^)]*)\)\s*counter\[(\d+)\]\s*<=\s*counter\[\2\]\s*\+", config):
    events.setdefault(int(index), [])
    for name in re.findall(r"count_\w+", condition):
        if name not in events[int(index)]:
            events[int(index)].append(name)
for index in range(counter_count):
    if index not in events:
        raise SystemExit(f"register-map: counter {index} counts no event")
    if counter_resets.get(f"counter[{index}]") is None:
        raise SystemExit(f"register-map: counter {index} has no reset value")
    entry = register(base + (index << index_low))
    if entry["read"] or entry["write"]:
        raise SystemExit(f"register-map: counter {index} at {address_text(base + (index << index_low))} overlaps a local register")
    entry["counter"] = {"index": index, "events": events[index], "reset": counter_resets[f"counter[{index}]"],
                        "clock": gates.get(counter_clock, counter_clock)}

# Fields, access, reset and clock of each register
core_fields = set(re.findall(r"if\s*\(\s*config_write\s*&&\s*transfer_fields\[\d\]\s*\)\s*(\w+)", config))
payload = find(r"transfer_payload\s*<=\s*\{([^}]*)\}\s*;", regs, "transfer payload").group(1)
payload_names = set(re.findall(r"\w+", payload))


def clock_of(name):
    if name in synchronizers:
        instance, clock, data = synchronizers[name]
        return f"clk, synchronized to {clock} by {regs_instance}.{instance}"
    if name in core_fields and name in payload_names:
        return f"reg_clk, copied to the core on clk ({config_instance}.{name})"
    return "reg_clk"


def reset_of(name, span):
    if name in synchronizers:
        return None
    if name not in register_resets:
        return None
    return (register_resets[name] >> span[1]) & ((1 << (span[0] - span[1] + 1)) - 1)


rtl = {}
for address, entry in sorted(registers.items()):
    fields = []
    if entry["counter"]:
        counter = entry["counter"]
        fields.append({"bits": (counter_bits - 1, 0), "source": f"{config_instance}.counter[{counter['index']}], counting {' and '.join(counter['events'])}",
                       "names": ["counter"] + counter["events"], "clock": f"{counter['clock']}, fetched through the handshake",
                       "reset by": "core reset (unit_reset)"})
        rtl[address] = {"access": "RO", "reset": counter["reset"], "fields": fields}
        continue
    reads = [field for field in entry["read"]]
    writes = {field["bits"]: field for field in entry["write"]}
    access = "RO" if reads else None
    if writes:
        read_bits = {field["bits"] for field in reads}
        if set(writes) != read_bits:
            raise SystemExit(f"register-map: {address_text(address)} writes bits {sorted(writes)} but reads {sorted(read_bits)}")
        access = "RW"
    if entry["command"]:
        if reads or writes:
            raise SystemExit(f"register-map: {address_text(address)} mixes a command with read or write fields")
        access = "WO"
    reset = 0
    for field in reads:
        if field["source"] is None:
            fields.append({"bits": field["bits"], "source": f"constant 0x{field['constant']:08X}", "names": [],
                           "clock": "-", "reset by": "-"})
            reset = field["constant"]
            continue
        name = field["source"]
        value = reset_of(name, field["slice"])
        reset = None if value is None or reset is None else reset | (value << field["bits"][1])
        names = [name] + ([synchronizers[name][2]] if name in synchronizers else [])
        slice_text = f"[{field['slice'][0]}:{field['slice'][1]}]" if regs_widths[name] > 1 else ""
        fields.append({"bits": field["bits"], "source": f"{regs_instance}.{name}{slice_text}", "names": names,
                       "clock": clock_of(name),
                       "reset by": "-" if name in synchronizers else f"register reset ({register_reset_pin})"})
    for command in entry["command"]:
        core = ", ".join(f"{config_instance}.{target}" for target in command["core"])
        fields.append({"bits": command["bits"], "source": f"write 1: {command['source']} transfer to {core}",
                       "names": [command["source"]] + command["core"], "clock": "reg_clk, taken by the core on clk",
                       "reset by": "core reset clears the result (unit_reset)"})
        reset = None
    if not fields:
        raise SystemExit(f"register-map: {address_text(address)} has no field")
    rtl[address] = {"access": access, "reset": reset, "fields": sorted(fields, key=lambda field: field["bits"])}

# Specification: the register table, found by its header
document = docutils.core.publish_doctree(open(args.spec).read(), settings_overrides={"report_level": 5})
header = ["address", "name", "access", "reset", "bits"]
spec = {}
for table in document.findall(docutils.nodes.table):
    rows = []
    for row in table.findall(docutils.nodes.row):
        rows.append([entry.astext().strip() for entry in row.findall(docutils.nodes.entry)])
    if not rows or [cell.lower() for cell in rows[0]] != header:
        continue
    if spec:
        raise SystemExit(f"register-map: {args.spec} has more than one register table")
    for cells in rows[1:]:
        address = int(cells[0], 16)
        fields = []
        for match in re.finditer(r"(?:^|,\s+)\[(\d+)(?::(\d+))?\]\s*([^,;]*)", cells[4]):
            high = int(match.group(1))
            low = int(match.group(2)) if match.group(2) is not None else high
            name = re.match(r"[A-Z][A-Z0-9_]*\b", match.group(3))
            fields.append({"bits": (high, low), "name": name.group(0) if name else None, "text": match.group(3).strip()})
        if not fields:
            fields.append({"bits": (WORD_BITS - 1, 0), "name": None, "text": cells[4]})
        reset = int(cells[3], 0) if cells[3] else None
        spec[address] = {"name": cells[1], "access": cells[2], "reset": reset, "fields": fields, "text": cells[4]}
if not spec:
    raise SystemExit(f"register-map: no table with the columns {', '.join(header)} in {args.spec}")

# Agreement
failures = []


def bits_text(bits):
    return f"[{bits[0]}]" if bits[0] == bits[1] else f"[{bits[0]}:{bits[1]}]"


def value_text(value):
    return "none" if value is None else f"{value:#x}"


for address in sorted(set(spec) | set(rtl)):
    if address not in rtl:
        failures.append(f"{address_text(address)} {spec[address]['name']}: in the specification, not in the RTL")
        continue
    if address not in spec:
        failures.append(f"{address_text(address)}: in the RTL ({rtl[address]['fields'][0]['source']}), not in the specification")
        continue
    name = spec[address]["name"]
    mine = rtl[address]
    theirs = spec[address]
    if mine["access"] != theirs["access"]:
        failures.append(f"{address_text(address)} {name} access: {mine['access']} in the RTL, {theirs['access']} in the specification")
    if mine["reset"] != theirs["reset"]:
        failures.append(f"{address_text(address)} {name} reset: {value_text(mine['reset'])} in the RTL, "
                        f"{value_text(theirs['reset'])} in the specification")
    rtl_bits = [field["bits"] for field in mine["fields"]]
    spec_bits = sorted(field["bits"] for field in theirs["fields"])
    if rtl_bits != spec_bits:
        failures.append(f"{address_text(address)} {name} fields: {' '.join(map(bits_text, rtl_bits))} in the RTL, "
                        f"{' '.join(map(bits_text, spec_bits))} in the specification")
        continue
    for field in theirs["fields"]:
        match = [entry for entry in mine["fields"] if entry["bits"] == field["bits"]][0]
        match["name"] = field["text"]
        if field["name"] is None:
            continue
        words = {word for source in match["names"] for word in source.lower().split("_")}
        if field["name"].lower() not in words:
            failures.append(f"{address_text(address)} {name} {bits_text(field['bits'])}: {field['name']} in the specification, "
                            f"{match['source']} in the RTL")
        match["name"] = field["name"]

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"register-map: FAIL ({len(failures)} differences between the RTL and {args.spec})")
    sys.exit(1)

# Map
columns = ["address", "name", "access", "reset", "bits", "field", "held in", "clock", "reset by"]
rows = []
for address, entry in sorted(rtl.items()):
    for field in entry["fields"]:
        reset = "-" if entry["reset"] is None else f"0x{entry['reset']:08X}"
        rows.append([f"{address_text(address)}", spec[address]["name"], entry["access"], reset, bits_text(field["bits"]),
                     field.get("name") or "-", field["source"], field["clock"], field["reset by"]])
widths_out = [max(len(row[index]) for row in rows + [columns]) for index in range(len(columns))]
with open(args.out, "w") as out:
    out.write(f"# Register map of l2p, generated by scripts/register_map.py (make register-map) from {args.regs} and\n")
    out.write(f"# {args.config}, with the register and field names of {args.spec}, which it agrees with.\n")
    out.write("# Addresses are byte addresses on the register port (reg_clk). Unmapped addresses read 0.\n\n")
    for row in [columns] + rows:
        out.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths_out)).rstrip() + "\n")
print(f"register-map: PASS ({len(rtl)} registers, {len(rows)} fields agree with {args.spec}); map in {args.out}")
