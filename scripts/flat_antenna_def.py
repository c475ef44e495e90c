"""Write the top's routed DEF with each partition's routed DEF set in its place.

The top's antenna check reads each partition through its abstract, so it sees
neither the metal inside the partition nor where inside the partition a driver
joins a net. This script lays the partition's own cells and wiring into the
top at each instance's place, and joins every net that crosses a partition pin
with the partition's net behind that pin, the pin's shape included. The
antenna checker then judges each such net as one piece of metal, gate and
diffusion, layer by layer, as the layout will be built.

Only signal nets are written. Power nets and fill carry no antenna charge to a
gate that the check counts, and the check reads no rows or tracks.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser(prog="flat_antenna_def.py")
parser.add_argument("--top", required=True, help="routed DEF of the top")
parser.add_argument("--partition", required=True, help="routed DEF of the partition")
parser.add_argument("--master", required=True, help="the partition's cell name in the top")
parser.add_argument("--out", required=True, help="flat DEF to write")
parser.add_argument("--joined", required=True, help="list of the joined nets to write")
parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers' default widths")
options = parser.parse_args()

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


def stop(text):
    print(f"FLAT ANTENNA DEF FAIL: {text}")
    sys.exit(1)


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        stop(f"{path} not read: {error}")
    header = []
    sections = {}
    current = None
    entry = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if current is None:
            if words and words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                current = words[0]
                sections[current] = {}
            elif words[:2] == ["END", "DESIGN"]:
                break
            else:
                header.append(line)
            continue
        if words == ["END", current]:
            if entry is not None:
                stop(f"{path}:{number}: statement {entry[0]} of {current} has no end")
            current = None
            continue
        if entry is None:
            if not words:
                continue
            if words[0] != "-":
                stop(f"{path}:{number}: unparsed line in {current}: {line.strip()[:80]}")
            entry = [str(len(sections[current])) if current == "BLOCKAGES" else words[1], []]
        entry[1].append(line.strip())
        if line.rstrip().endswith(";"):
            name, text = entry
            if name in sections[current]:
                stop(f"{path}: {current} has {name} twice")
            sections[current][name] = " ".join(text)
            entry = None
    if current is not None:
        stop(f"{path}: section {current} has no end")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            stop(f"{path}: no {section} section")
    units = [line for line in header if line.split()[:3] == ["UNITS", "DISTANCE", "MICRONS"]]
    if len(units) != 1:
        stop(f"{path}: {len(units)} UNITS lines")
    return header, sections, int(units[0].split()[3])


top_header, top, top_units = read_def(options.top)
part_header, part, part_units = read_def(options.partition)
if top_units != part_units:
    stop(f"units differ: {top_units} and {part_units}")


def tokens(text):
    return text.replace(";", " ; ").split()


# NETS
# A net statement: "- NAME ( INST PIN ) ... + KEY ... ;". The connections come
# ahead of the first "+", and the wiring is "+ ROUTED" up to the next "+" that
# starts a property other than a routing statement.
def split_net(name, text):
    words = tokens(text)
    if words[:2] != ["-", name] or words[-1] != ";":
        stop(f"net {name}: statement not understood")
    words = words[2:-1]
    connections = []
    position = 0
    while position < len(words) and words[position] == "(":
        if position + 3 >= len(words) or words[position + 3] != ")":
            stop(f"net {name}: connection not understood at word {position}")
        connections.append((words[position + 1], words[position + 2]))
        position += 4
    wiring = []
    properties = []
    while position < len(words):
        if words[position] != "+":
            stop(f"net {name}: '{words[position]}' where a '+' was expected")
        end = position + 1
        routing = words[end] in ("ROUTED", "FIXED", "COVER")
        # "+ SHAPE" and "+ MASK" inside wiring belong to the routing statement
        while end < len(words) and not (words[end] == "+" and not (routing and end + 1 < len(words)
                                                                  and words[end + 1] in ("SHAPE", "MASK"))):
            end += 1
        if routing:
            raw = words[position + 1:end]
            cleaned = []
            at = 0
            while at < len(raw):
                if raw[at] == "+":
                    at += 3
                    continue
                cleaned.append(raw[at])
                at += 1
            wiring.append(cleaned)
        else:
            properties.append(words[position + 1:end])
        position = end
    return connections, wiring, properties


def move_wiring(statement, dx, dy, via_names):
    """Shift every point of a routing statement; rename the partition's vias."""
    moved = [statement[0]]
    index = 1
    while index < len(statement):
        word = statement[index]
        if word == "(":
            close = statement.index(")", index)
            point = statement[index + 1:close]
            if moved[-1] == "RECT":
                moved += ["("] + point + [")"]
            else:
                shifted = []
                for axis, value in enumerate(point[:2]):
                    if value == "*":
                        shifted.append(value)
                    else:
                        shifted.append(str(int(value) + (dx if axis == 0 else dy)))
                moved += ["("] + shifted + point[2:] + [")"]
            index = close + 1
            continue
        if word in via_names:
            moved.append(via_names[word])
        else:
            moved.append(word)
        index += 1
    return moved


instances = {}
for name, text in top["COMPONENTS"].items():
    words = tokens(text)
    if words[2] == options.master:
        place = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if len(place) != 1:
            stop(f"instance {name} of {options.master} has no place")
        at = place[0]
        x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        if orientation != "N":
            stop(f"instance {name} is placed {orientation}; only N is laid in")
        instances[name] = (x, y)
if not instances:
    stop(f"no instance of {options.master} in {options.top}")

# The partition's own origin and outline: its DEF's DIEAREA starts at 0 0
die = [line for line in part_header if line.split()[:1] == ["DIEAREA"]]
if len(die) != 1 or [int(v) for v in re.findall(r"-?\d+", die[0])[:2]] != [0, 0]:
    stop(f"{options.partition}: DIEAREA does not start at ( 0 0 )")

# PARTITION PINS
# Each pin's net and its shapes, as routing statements on the pin's layer
pin_net = {}
pin_shapes = {}
for name, text in part["PINS"].items():
    words = tokens(text)
    if "NET" not in words:
        stop(f"partition pin {name} names no net")
    net = words[words.index("NET") + 1]
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        continue
    pin_net[name] = net
    shapes = []
    for at in [i for i, word in enumerate(words) if word == "LAYER"]:
        layer = words[at + 1]
        numbers = [int(v) for v in words[at + 2:at + 12] if re.fullmatch(r"-?\d+", v)][:4]
        if len(numbers) != 4:
            stop(f"partition pin {name}: layer shape not understood")
        shapes.append((layer, numbers))
    placed = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED")]
    if not shapes or len(placed) != 1 or words[placed[0] + 5] != "N":
        stop(f"partition pin {name}: expected shapes and an N placement")
    px, py = int(words[placed[0] + 2]), int(words[placed[0] + 3])
    pin_shapes[name] = [(layer, [px + box[0], py + box[1], px + box[2], py + box[3]]) for layer, box in shapes]

part_nets = {name: split_net(name, text) for name, text in part["NETS"].items()}
net_pins = {}
for name, (connections, _, _) in part_nets.items():
    for instance, pin in connections:
        if instance == "PIN":
            net_pins.setdefault(name, []).append(pin)

# VIAS
# The partition's block vias take a prefix, so no name of the top's is
# redefined.
via_names = {name: "P_" + name for name in part.get("VIAS", {})}


def renamed_statement(text, prefix):
    words = tokens(text)
    words[1] = prefix + words[1]
    return " ".join(words)


vias = dict(top.get("VIAS", {}))
for name, text in part.get("VIAS", {}).items():
    vias[via_names[name]] = renamed_statement(text, "P_")

# RULES
# Nets are written with the default widths and no non-default rule, which
# holds the antenna areas only where each rule keeps the default width and
# changes spacing alone; a rule that widens a layer stops the script.
default_width = {}
try:
    with open(options.tech_lef) as handle:
        layer = None
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[:1] == ["WIDTH"] and layer not in default_width:
                default_width[layer] = float(words[1])
except OSError as error:
    stop(f"{options.tech_lef} not read: {error}")
rules_checked = 0
for path, sections, units in ((options.top, top, top_units), (options.partition, part, part_units)):
    for name, text in sections.get("NONDEFAULTRULES", {}).items():
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", text):
            if layer not in default_width:
                stop(f"{path}: rule {name} names layer {layer}, which {options.tech_lef} gives no width")
            if abs(int(width) / units - default_width[layer]) > 1e-6:
                stop(f"{path}: rule {name} sets {layer} {int(width) / units} um wide, "
                     f"against the default {default_width[layer]} um")
            rules_checked += 1

# COMPONENTS
components = []
for name, text in top["COMPONENTS"].items():
    if name not in instances:
        components.append(text)
for instance, (dx, dy) in instances.items():
    for name, text in part["COMPONENTS"].items():
        words = tokens(text)
        words[1] = f"{instance}/{name}"
        for at in [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]:
            words[at + 2] = str(int(words[at + 2]) + dx)
            words[at + 3] = str(int(words[at + 3]) + dy)
        components.append(" ".join(words))


def net_text(name, connections, wiring):
    parts = [f"- {name}"]
    parts += [f"( {instance} {pin} )" for instance, pin in connections]
    if wiring:
        parts.append("+ ROUTED " + " NEW ".join(" ".join(statement) for statement in wiring))
    parts.append("+ USE SIGNAL ;")
    return " ".join(parts)


def flatten_wiring(wiring):
    """One routing statement a segment: split a ROUTED list at each NEW."""
    statements = []
    for group in wiring:
        current = []
        for word in group[1:]:
            if word == "NEW":
                statements.append(current)
                current = []
            else:
                current.append(word)
        statements.append(current)
    return [statement for statement in statements if statement]


def is_signal(properties):
    for words in properties:
        if words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            return False
    return True


# The partition's nets behind its pins, once for each instance
def inside(instance, net):
    dx, dy = instances[instance]
    connections, wiring, properties = part_nets[net]
    moved = [move_wiring(statement, dx, dy, via_names) for statement in flatten_wiring(wiring)]
    for pin in net_pins.get(net, []):
        for layer, box in pin_shapes[pin]:
            x0, y0, x1, y1 = box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy
            cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
            moved.append([layer, "(", str(cx), str(cy), ")", "RECT", "(",
                          str(x0 - cx), str(y0 - cy), str(x1 - cx), str(y1 - cy), ")"])
    cells = [(f"{instance}/{cell}", pin) for cell, pin in connections if cell != "PIN"]
    return cells, moved


nets = []
joined = []
written_inside = set()
for name, text in top["NETS"].items():
    connections, wiring, properties = split_net(name, text)
    if not is_signal(properties):
        continue
    statements = flatten_wiring(wiring)
    kept = []
    crossings = []
    for instance, pin in connections:
        if instance in instances:
            if pin not in pin_net:
                stop(f"net {name} reaches {instance} at {pin}, which the partition's DEF lacks")
            crossings.append((instance, pin))
        else:
            kept.append((instance, pin))
    # Nets of one instance joined through two of its pins are laid once
    for instance in sorted({instance for instance, _ in crossings}):
        for net in sorted({pin_net[pin] for owner, pin in crossings if owner == instance}):
            if (instance, net) in written_inside:
                stop(f"{instance}/{net} is reached by two nets of the top")
            written_inside.add((instance, net))
            cells, moved = inside(instance, net)
            kept += cells
            statements += moved
    if crossings:
        joined.append(f"{name} " + " ".join(f"{instance}/{pin}" for instance, pin in crossings))
    nets.append(net_text(name, kept, statements))

# The partition's other nets, and port nets that the top leaves unconnected
for instance in instances:
    for net, (connections, wiring, properties) in part_nets.items():
        if not is_signal(properties) or (instance, net) in written_inside:
            continue
        cells, moved = inside(instance, net)
        if cells:
            nets.append(net_text(f"{instance}/{net}", cells, moved))

if not joined:
    stop("no top net crosses a partition pin")

with open(options.out, "w") as out:
    out.write(f"# Written by scripts/flat_antenna_def.py from {options.top} and {options.partition}\n")
    for line in top_header:
        words = line.split()
        if words[:1] in (["VERSION"], ["DIVIDERCHAR"], ["BUSBITCHARS"], ["DESIGN"], ["UNITS"], ["DIEAREA"]):
            out.write(line + "\n")
    if vias:
        out.write(f"VIAS {len(vias)} ;\n")
        for text in vias.values():
            out.write(text + "\n")
        out.write("END VIAS\n")
    out.write(f"COMPONENTS {len(components)} ;\n")
    for text in components:
        out.write(text + "\n")
    out.write("END COMPONENTS\n")
    top_pins = {name: text for name, text in top["PINS"].items()
                if not re.search(r"\+ USE (POWER|GROUND)\b", text)}
    out.write(f"PINS {len(top_pins)} ;\n")
    for text in top_pins.values():
        out.write(text + "\n")
    out.write("END PINS\n")
    out.write(f"NETS {len(nets)} ;\n")
    for text in nets:
        out.write(text + "\n")
    out.write("END NETS\nEND DESIGN\n")
with open(options.joined, "w") as out:
    out.write("\n".join(joined) + "\n")
print(f"FIGURE partition_instances {len(instances)}")
print(f"FIGURE components {len(components)}")
print(f"FIGURE nets {len(nets)}")
print(f"FIGURE joined_nets {len(joined)}")
print(f"FIGURE default_width_rule_layers {rules_checked}")
