#!/usr/bin/env python3
"""Join the top's SPEF and the hardened block's into one SPEF of the flat design."""
import argparse
import hashlib
import os
import re
import sys
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verilog_netlist import NetlistError, connect, read_modules  # noqa: E402

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class JoinError(Exception):
    pass


class Net:
    def __init__(self, name, capacitance):
        self.name = name
        self.capacitance = capacitance
        self.ports = []          # (port, rest of the *P line)
        self.pins = []           # (pin token, rest of the *I line)
        self.caps = []           # token lists without the index
        self.resistors = []
        self.internal = 0        # highest internal node index


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.settings = {}
        self.names = {}          # index to name
        self.ports = []
        self.nets = []


# READING
def read_spef(path):
    if not os.path.isfile(path):
        raise JoinError(f"missing {path}")
    spef = Spef(path)
    section = "header"
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            fields = text.split()
            key = fields[0]
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                if len(fields) != 3:
                    raise JoinError(f"{path}:{number}: cannot read {text!r}")
                net = Net(fields[1], float(fields[2]))
                spef.nets.append(net)
                section = "net"
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                if net is None:
                    raise JoinError(f"{path}:{number}: *END outside a net")
                net = None
                section = "between"
            elif section == "header":
                spef.header.append(text)
                if key in HEADER_KEYS:
                    spef.settings[key] = " ".join(fields[1:])
            elif section == "names":
                if len(fields) != 2 or not key.startswith("*"):
                    raise JoinError(f"{path}:{number}: cannot read the name map entry {text!r}")
                spef.names[key[1:]] = fields[1]
            elif section == "ports":
                spef.ports.append(text)
            elif section == "conn" and key in ("*P", "*I") and len(fields) >= 3:
                (net.ports if key == "*P" else net.pins).append((fields[1], fields[2:]))
            elif section == "cap" and len(fields) in (3, 4):
                net.caps.append(fields[1:])
            elif section == "res" and len(fields) == 4:
                net.resistors.append(fields[1:])
            else:
                raise JoinError(f"{path}:{number}: cannot read {text!r} in the {section} section")
    if net is not None:
        raise JoinError(f"{path}: the last net has no *END")
    for key in HEADER_KEYS:
        if key not in spef.settings:
            raise JoinError(f"{path}: no {key} line")
    return spef


def internal_index(token, net_name):
    if token.startswith(net_name + ":"):
        suffix = token[len(net_name) + 1:]
        if suffix.isdigit():
            return int(suffix)
    return None


def scan_internal(net):
    highest = 0
    for fields in net.caps + net.resistors:
        for token in fields[:-1]:
            index = internal_index(token, net.name)
            if index is not None:
                highest = max(highest, index)
    net.internal = highest


# NETLIST
# A block pin that the top's SPEF does not name is accepted only where the
# top's netlist leaves its net with no other connection, so no wire exists.
def dangling_pins(netlists, top_module, block_module):
    try:
        modules = read_modules(netlists)
        connect(modules)
    except NetlistError as error:
        raise JoinError(f"netlist: {error}")
    if top_module not in modules:
        raise JoinError(f"the netlists hold no module {top_module}")
    top = modules[top_module]
    instances = sorted(name for name, (master, _) in top.instances.items() if master == block_module)
    if not instances:
        raise JoinError(f"{top_module} has no instance of {block_module}")
    dangling = {}
    for instance in instances:
        for pin, net in top.pin_nets[instance].items():
            others = len(top.loads.get(net, [])) - 1
            if net.startswith("constant_") or others > 0 or top.port_bit_direction(net):
                continue
            dangling.setdefault(instance, {})[pin] = spef_name(net)

    # Block ports that reach nothing inside the block
    if block_module not in modules:
        raise JoinError(f"the netlists hold no module {block_module}")
    block = modules[block_module]
    unused = set()
    for name, (_, bits) in block.ports.items():
        for bit in bits:
            if not block.loads.get(block.resolve(bit)):
                unused.add(bit)
    return instances, dangling, unused


# A netlist name as SPEF writes it, with an escaped identifier's special
# characters escaped one by one
def spef_name(name):
    if name.startswith("\\"):
        return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name[1:])
    return name


# JOINING
def join(top, block, instances, dangling, unused):
    for key in HEADER_KEYS:
        if top.settings[key] != block.settings[key]:
            raise JoinError(f"{key} differs: {top.settings[key]!r} in {top.path}, "
                            f"{block.settings[key]!r} in {block.path}")
    delimiter = top.settings["*DELIMITER"]
    divider = top.settings["*DIVIDER"]

    # Name map indices: the top's first, then one range for each instance
    instance_index = {}
    for index, name in top.names.items():
        if name in instances:
            instance_index[index] = name
    missing = sorted(set(instances) - set(instance_index.values()))
    if missing:
        raise JoinError(f"{top.path} names no instance {', '.join(missing)}")
    top_numbers = [int(index) for index in top.names]
    block_numbers = [int(index) for index in block.names]
    base = max(top_numbers, default=0) + 1
    span = max(block_numbers, default=0) + 1
    offsets = {instance: base + position * span for position, instance in enumerate(instances)}

    def block_token(instance, token):
        if token.startswith("*"):
            name, _, rest = token[1:].partition(delimiter)
            if name not in block.names:
                raise JoinError(f"{block.path}: {token} is not in the name map")
            number = int(name) + offsets[instance]
            return f"*{number}{delimiter}{rest}" if rest else f"*{number}"
        return None

    # Port nets of the block
    port_nets = {}
    for net in block.nets:
        scan_internal(net)
        if len(net.ports) > 1:
            raise JoinError(f"{block.path}: net {net.name} reaches {len(net.ports)} ports")
        for port, _ in net.ports:
            port_nets[port] = net
    for net in top.nets:
        scan_internal(net)

    # Top nets that end on block pins
    pin_owner = {}
    junctions = {}
    parts = {}
    for net in top.nets:
        next_index = net.internal + 1
        for token, _ in net.pins:
            name, _, pin = token[1:].partition(delimiter)
            if token.startswith("*") and name in instance_index:
                instance = instance_index[name]
                if pin not in port_nets and pin in unused:
                    junctions[(instance, pin)] = f"{net.name}{delimiter}{next_index}"
                    next_index += 1
                    continue
                if pin not in port_nets:
                    raise JoinError(f"{top.path}: net {net.name} ends on {instance}{delimiter}{pin}, "
                                    f"and {block.path} has no net on port {pin}")
                if (instance, pin) in pin_owner:
                    raise JoinError(f"{top.path}: {instance}{delimiter}{pin} is on two nets")
                pin_owner[(instance, pin)] = net
                block_net = port_nets[pin]
                junctions[(instance, pin)] = f"{net.name}{delimiter}{next_index}"
                parts.setdefault(net.name, []).append((instance, pin, block_net, next_index + 1))
                next_index += 1 + block_net.internal + 1

    # Every pin of every instance is joined or dangling
    for instance in instances:
        for pin in sorted(port_nets):
            if (instance, pin) in pin_owner:
                continue
            if pin not in dangling.get(instance, {}):
                raise JoinError(f"{instance}{delimiter}{pin} is connected in the top's netlist, "
                                f"but no net of {top.path} ends on it")
            block_net = port_nets[pin]
            junctions[(instance, pin)] = f"{dangling[instance][pin]}{delimiter}{block_net.internal + 1}"

    # Each pin node appears on both sides
    for (instance, pin), owner in pin_owner.items():
        if pin not in port_nets:
            continue
        pin_token = f"*{name_of(instance_index, instance)}{delimiter}{pin}"
        if not any(pin_token in fields[:-1] for fields in owner.caps + owner.resistors):
            raise JoinError(f"{top.path}: net {owner.name} names {instance}{delimiter}{pin} but has no node on it")
    for pin, net in port_nets.items():
        if not any(pin in fields[:-1] for fields in net.caps + net.resistors):
            raise JoinError(f"{block.path}: net {net.name} has no node on port {pin}")

    def rename_top(token):
        if token.startswith("*"):
            name, _, pin = token[1:].partition(delimiter)
            if name in instance_index:
                key = (instance_index[name], pin)
                if key not in junctions:
                    raise JoinError(f"{top.path}: {token} is no pin of {instance_index[name]}")
                return junctions[key]
        return token

    def rename_block(instance, token, part=None):
        if not token.startswith("*"):
            if (instance, token) not in junctions:
                raise JoinError(f"{block.path}: node {token} is neither a port nor in the name map")
            return junctions[(instance, token)]
        name = token.split(delimiter)[0]
        if part and name == part[0].name:
            index = internal_index(token, name)
            if index is not None:
                return f"{part[1]}{delimiter}{part[2] + index}"
        port_net = block_port_by_name.get(name)
        if port_net is not None:
            index = internal_index(token, name)
            owner = pin_owner.get((instance, port_net.ports[0][0]))
            if index is not None and owner is not None:
                start = next(entry[3] for entry in parts[owner.name]
                             if entry[0] == instance and entry[2] is port_net)
                return f"{owner.name}{delimiter}{start + index}"
            if owner is None:
                outside = dangling[instance][port_net.ports[0][0]]
                return f"{outside}{delimiter}{index}" if index is not None else outside
        return block_token(instance, token)

    block_port_by_name = {net.name: net for net in port_nets.values()}
    return SimpleNamespace(top=top, block=block, instances=instances, offsets=offsets, parts=parts,
                           dangling=dangling,
                           pin_owner=pin_owner, instance_index=instance_index, rename_top=rename_top,
                           rename_block=rename_block, block_token=block_token, divider=divider,
                           delimiter=delimiter)


def name_of(instance_index, instance):
    for index, name in instance_index.items():
        if name == instance:
            return index
    raise JoinError(f"no index for {instance}")


# WRITING
def write_joined(plan, path):
    counts = {"nets": 0, "joined": 0, "pins": len(plan.pin_owner)}
    temporary = path + ".partial"
    with open(temporary, "w") as out:
        for line in plan.top.header:
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for index, name in plan.top.names.items():
            out.write(f"*{index} {name}\n")
        for instance in plan.instances:
            for index, name in plan.block.names.items():
                out.write(f"*{int(index) + plan.offsets[instance]} {instance}{plan.divider}{name}\n")
        out.write("\n*PORTS\n")
        for line in plan.top.ports:
            out.write(line + "\n")

        # The top's nets, each with the block parts that it reaches
        for net in plan.top.nets:
            caps = [[plan.rename_top(token) for token in fields[:-1]] + [fields[-1]] for fields in net.caps]
            resistors = [[plan.rename_top(token) for token in fields[:-1]] + [fields[-1]]
                         for fields in net.resistors]
            pins = [(token, rest) for token, rest in net.pins
                    if not (token.startswith("*") and
                            token[1:].partition(plan.delimiter)[0] in plan.instance_index)]
            ports = list(net.ports)
            capacitance = net.capacitance
            for instance, pin, block_net, start in plan.parts.get(net.name, []):
                part = (block_net, net.name, start)
                capacitance += block_net.capacitance
                pins += [(plan.rename_block(instance, token), rest) for token, rest in block_net.pins]
                caps += [[plan.rename_block(instance, token, part) for token in fields[:-1]] + [fields[-1]]
                         for fields in block_net.caps]
                resistors += [[plan.rename_block(instance, token, part) for token in fields[:-1]] +
                              [fields[-1]] for fields in block_net.resistors]
            if net.name in plan.parts:
                counts["joined"] += 1
            write_net(out, net.name, capacitance, ports, pins, caps, resistors)
            counts["nets"] += 1

        # The block's nets under each instance. A port net that the top
        # joined is written with its top net above.
        for instance in plan.instances:
            for net in plan.block.nets:
                if net.ports and (instance, net.ports[0][0]) in plan.pin_owner:
                    continue
                pins = [(plan.rename_block(instance, token), rest) for token, rest in net.pins]
                caps = [[plan.rename_block(instance, token) for token in fields[:-1]] + [fields[-1]]
                        for fields in net.caps]
                resistors = [[plan.rename_block(instance, token) for token in fields[:-1]] + [fields[-1]]
                             for fields in net.resistors]
                # A port net that reaches nothing at the top keeps the top's
                # net name, which the timer looks its driver up by.
                name = plan.block_token(instance, net.name)
                if net.ports:
                    name = plan.dangling[instance][net.ports[0][0]]
                write_net(out, name, net.capacitance, [], pins, caps, resistors)
                counts["nets"] += 1
    os.replace(temporary, path)
    return counts


def write_net(out, name, capacitance, ports, pins, caps, resistors):
    out.write(f"\n*D_NET {name} {capacitance:.6g}\n*CONN\n")
    for port, rest in ports:
        out.write(f"*P {port} {' '.join(rest)}\n")
    for token, rest in pins:
        out.write(f"*I {token} {' '.join(rest)}\n")
    out.write("*CAP\n")
    for index, fields in enumerate(caps, 1):
        out.write(f"{index} {' '.join(fields)}\n")
    out.write("*RES\n")
    for index, fields in enumerate(resistors, 1):
        out.write(f"{index} {' '.join(fields)}\n")
    out.write("*END\n")


def file_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--block", required=True, help="hardened block module")
    parser.add_argument("--netlist", action="append", required=True, help="final netlists, top first")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # An output whose inputs have the same content is kept
    inputs = [options.top_spef, options.block_spef] + options.netlist + [os.path.abspath(__file__)]
    digest_path = options.out + ".sources"
    digest = None
    if all(os.path.isfile(path) for path in inputs):
        digest = "\n".join(f"{file_digest(path)} {os.path.basename(path)}" for path in inputs) + "\n"
        if os.path.isfile(options.out) and os.path.isfile(digest_path):
            with open(digest_path) as handle:
                if handle.read() == digest:
                    print(f"{options.out} is up to date with its inputs")
                    return 0
    try:
        top = read_spef(options.top_spef)
        block = read_spef(options.block_spef)
        if not re.search(rf'^\*DESIGN "{re.escape(options.top)}"$', "\n".join(top.header), re.M):
            raise JoinError(f"{options.top_spef} is not the SPEF of {options.top}")
        if not re.search(rf'^\*DESIGN "{re.escape(options.block)}"$', "\n".join(block.header), re.M):
            raise JoinError(f"{options.block_spef} is not the SPEF of {options.block}")
        instances, dangling, unused = dangling_pins(options.netlist, options.top, options.block)
        joined = join(top, block, instances, dangling, unused)
        os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
        if os.path.exists(digest_path):
            os.remove(digest_path)
        counts = write_joined(joined, options.out)
        with open(digest_path, "w") as handle:
            handle.write(digest)
    except (JoinError, OSError, ValueError) as error:
        print(f"ERROR join_spef: {error}", file=sys.stderr)
        return 1
    print(f"joined {options.out}: {counts['nets']} nets, {counts['joined']} of them across "
          f"{counts['pins']} pins of {len(instances)} instances of {options.block}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
