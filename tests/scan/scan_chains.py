#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$|^DHLx\d+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PORT_DECL = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
PORT_ANSI = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb) with msb None for a scalar
        self.instances = {}      # name -> (master, {pin bit: net})
        self.aliases = {}        # union-find over net names

    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while net != root:
            net, self.aliases[net] = self.aliases.get(net, net), root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.aliases[second] = first

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = 1 if msb >= lsb else -1
        return [f"{name}[{i}]" for i in range(lsb, msb + step, step)]


def stop(message):
    print(message, flush=True)
    sys.exit(1)


def undef(name):
    return name.replace("\\", "")


# DEF READER
def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    module = Module(design)

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            stop(f"SCAN FAIL: {path} has no {name} section")
        return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]

    for item in section("COMPONENTS"):
        fields = item.split()
        module.instances[undef(fields[1])] = (fields[2], {})

    bits = defaultdict(list)
    for item in section("PINS"):
        fields = item.split()
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", item):
            continue
        name = undef(fields[1])
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item).group(1).lower()
        net = undef(re.search(r"\+\s*NET\s+(\S+)", item).group(1))
        bit = BIT.match(name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        bits[base].append((index, direction))
        module.join(name, net)
    for base, entries in bits.items():
        indices = [index for index, _ in entries if index is not None]
        direction = entries[0][1]
        module.ports[base] = (direction, max(indices), min(indices)) if indices else (direction, None, None)

    for item in section("NETS"):
        head = item.split()
        net = undef(head[1])
        module.find(net)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0]):
            if inst == "PIN":
                module.join(undef(pin), net)
            elif undef(inst) in module.instances:
                module.instances[undef(inst)][1][undef(pin)] = net
    return module


# VERILOG NETLIST READER
# Enough for flat netlists from synthesis or the layout: one module, named connections, nets
# given as names, bit selects, constants or concatenations of them.
def split_terms(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [term.strip() for term in expression[1:-1].split(",")]
    return [expression]


def read_verilog(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    header = re.search(r"\bmodule\s+(\\\S+|\w+)\s*\(", text)
    module = Module(header.group(1).lstrip("\\"))
    body = text[header.end():text.index("endmodule")]
    widths = {}
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if not name:
                    continue
                span = (int(msb), int(lsb)) if msb is not None else (None, None)
                widths[name] = span
                if kind != "wire":
                    module.ports[name] = (kind, *span)
            continue
        assignment = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assignment:
            left = [expand(term, widths) for term in split_terms(assignment.group(1))]
            right = [expand(term, widths) for term in split_terms(assignment.group(2))]
            left = [bit for bits in left for bit in bits]
            right = [bit for bits in right for bit in bits]
            for first, second in zip(reversed(left), reversed(right)):
                module.join(first, second)
            continue
        instance = re.match(r"^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if instance:
            master, name, connections = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
                if not expression:
                    continue
                terms = [bit for term in split_terms(expression) for bit in expand(term, widths)]
                if len(terms) == 1:
                    pins[pin] = terms[0]
                else:
                    for index, bit in enumerate(reversed(terms)):
                        pins[f"{pin}[{index}]"] = bit
            module.instances[name.lstrip("\\")] = (master.lstrip("\\"), pins)
    return module


def expand(term, widths):
    term = term.strip()
    if re.match(r"^\d*'[bhd]", term):
        return [f"const:{term}"]
    select = re.match(r"^(\\\S+|\w+)\s*\[(\d+)(?::(\d+))?\]$", term)
    if select:
        name = select.group(1).lstrip("\\")
        high = int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    name = term.lstrip("\\")
    msb, lsb = widths.get(name, (None, None))
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# PORT WIDTHS OF MACROS AND CELLS
def read_port_widths(paths):
    widths = defaultdict(dict)
    for path in paths:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            name, body = match.groups()
            for decl in PORT_ANSI.finditer(body):
                direction, msb, lsb, port = decl.groups()
                widths[name][port] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            for decl in PORT_DECL.finditer(body):
                direction, msb, lsb, ports = decl.groups()
                for port in ports.split(","):
                    port = port.strip()
                    if re.match(r"^\w+$", port):
                        widths[name][port] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return widths


# VERILOG WRITER
def escaped(name):
    return name if re.match(r"^[A-Za-z_]\w*$", name) else f"\\{name} "


def write_verilog(module, widths, path):
    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    for name, (direction, msb, lsb) in module.ports.items():
        span = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {direction} {span}{name};")
    nets = set()
    body = []
    spare = 0
    for name, (master, pins) in sorted(module.instances.items()):
        if PHYSICAL.match(master):
            continue
        definition = widths.get(master) or widths.get(re.sub(r"_(L|SL)$", "_R", master))
        if definition is None:
            stop(f"SCAN FAIL: no model gives the pins of {master} ({name})")
        connections = []
        for pin, (direction, msb, lsb) in definition.items():
            if msb is None:
                if pin in pins:
                    net = module.find(pins[pin])
                    nets.add(net)
                    connections.append(f".{pin}({escaped('n:' + net)})")
                continue
            terms = []
            step = -1 if msb >= lsb else 1
            for index in range(msb, lsb + step, step):
                net = pins.get(f"{pin}[{index}]")
                if net is None:
                    spare += 1
                    terms.append(f"spare_{spare}")
                    nets.add(None)
                else:
                    net = module.find(net)
                    nets.add(net)
                    terms.append(escaped("n:" + net))
            connections.append(f".{pin}({{{', '.join(terms)}}})")
        body.append(f"  {master} {escaped(name)} ({', '.join(connections)});")
    for net in sorted(n for n in nets if n is not None):
        lines.append(f"  wire {escaped('n:' + net)};")
    for index in range(1, spare + 1):
        lines.append(f"  wire spare_{index};")
    for name in module.ports:
        direction = module.ports[name][0]
        for bit in module.port_bits(name):
            net = module.find(bit)
            if net not in nets:
                lines.append(f"  wire {escaped('n:' + net)};")
                nets.add(net)
            if direction == "input":
                lines.append(f"  assign {escaped('n:' + net)} = {bit};")
            else:
                lines.append(f"  assign {bit} = {escaped('n:' + net)};")
    lines += body
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# CHAIN TRACING
def sinks_of(module):
    sinks = defaultdict(list)
    for name, (master, pins) in module.instances.items():
        for pin, net in pins.items():
            sinks[module.find(net)].append((name, master, pin))
    return sinks


def trace(module, chains, partitions):
    sinks = sinks_of(module)
    port_of = {}
    if "scan_out" in module.ports:
        for bit in module.port_bits("scan_out"):
            port_of.setdefault(module.find(bit), []).append(bit)

    # Each step leaves a net for the next chain element: a scan input, a buffer, an inverter,
    # a lockup latch or a partition's chain. Other loads of the net are functional logic.
    def steps(net):
        found = []
        for inst, master, pin in sinks[net]:
            outputs = module.instances[inst][1]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(((inst, pin), 1, 1, outputs.get("QN")))
            elif (BUFFER.match(master) or LATCH.match(master)) and pin in ("A", "D"):
                found.append(((inst, pin), 0, 0, outputs.get("Y", outputs.get("Q"))))
            elif INVERTER.match(master) and pin == "A":
                found.append(((inst, pin), 0, 1, outputs.get("Y")))
            elif master in partitions and BIT.match(pin) and BIT.match(pin).group(1) == "scan_in":
                index = int(BIT.match(pin).group(2))
                length, inversion = partitions[master][index]
                found.append(((inst, pin), length, inversion, outputs.get(f"scan_out[{index}]")))
        return found

    def leads_on(net, depth):
        if module.find(net) in port_of:
            return True
        if depth == 0:
            return False
        return any(out is not None and leads_on(module.find(out), depth - 1)
                   for _, length, _, out in steps(module.find(net)) if length == 0) or \
            any(length > 0 for _, length, _, _ in steps(module.find(net)))

    # Hold repair strings up to nine buffers between spare flops whose clocks differ, so a run of
    # buffers counts as the chain's where it reaches a flop or a port within this many cells.
    reach = 32

    results = {}
    used = set()
    for index in range(chains):
        start = f"scan_in[{index}]"
        if "scan_in" not in module.ports or start not in module.port_bits("scan_in"):
            stop(f"SCAN FAIL: {module.name} has no port {start}")
        net = module.find(start)
        length = 0
        inversion = 0
        flops = []
        while True:
            ends = port_of.get(net, [])
            candidates = [step for step in steps(net) if step[1] > 0 or (step[3] and leads_on(step[3], reach))]
            if ends and not candidates:
                break
            if ends and candidates:
                stop(f"SCAN FAIL: {module.name} chain {index} passes {ends[0]} after "
                                 f"{length} flops and goes on")
            if not candidates:
                stop(f"SCAN FAIL: {module.name} chain {index} stops at net {net} after "
                                 f"{length} flops without reaching a port")
            if len(candidates) > 1:
                names = ", ".join(inst for (inst, _), _, _, _ in candidates[:4])
                stop(f"SCAN FAIL: {module.name} chain {index} forks at net {net} ({names})")
            (inst, pin), step_length, step_inversion, out = candidates[0]
            if (inst, pin) in used:
                stop(f"SCAN FAIL: {module.name} chain {index} meets {inst} a second time")
            if out is None:
                stop(f"SCAN FAIL: {module.name} chain {index}: {inst} has no output net")
            used.add((inst, pin))
            if step_length:
                flops.append(inst)
            length += step_length
            inversion ^= step_inversion
            net = module.find(out)
        if len(ends) > 1:
            stop(f"SCAN FAIL: {module.name} chain {index} ends at several ports ({', '.join(ends)})")
        end = ends[0]
        if end != f"scan_out[{index}]":
            stop(f"SCAN FAIL: {module.name} chain {index} ends at {end}, not scan_out[{index}]")
        if length == 0:
            stop(f"SCAN FAIL: {module.name} chain {index} holds no flop")
        results[index] = (length, inversion, flops)

    scan_flops = sum(1 for master, _ in module.instances.values() if SCAN_FLOP.match(master))
    on_chains = sum(1 for inst, _ in used if SCAN_FLOP.match(module.instances[inst][0]))
    return results, scan_flops, on_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=FILE:CHAINS")
    parser.add_argument("source", help="stitched DEF or netlist of the top")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    widths = read_port_widths(args.models)
    partitions = {}
    written = []
    report = []

    def load(path):
        if not os.path.isfile(path):
            stop(f"SCAN FAIL: missing file {path}")
        return read_def(path) if path.endswith(".def") else read_verilog(path)

    # Partitions first, so that the top's chains can pass through them.
    for item in args.partition:
        name, _, rest = item.partition("=")
        path, _, count = rest.rpartition(":")
        module = load(path)
        if module.name != name:
            stop(f"SCAN FAIL: {path} holds {module.name}, not {name}")
        results, scan_flops, on_chains = trace(module, int(count), {})
        partitions[name] = {k: (length, inversion) for k, (length, inversion, _) in results.items()}
        widths[name] = dict(module.ports)
        report.append((name, results, scan_flops, on_chains, path))
        if path.endswith(".def"):
            target = os.path.join(args.out, f"{name}.v")
            write_verilog(module, widths, target)
            written.append(target)
        else:
            written.append(path)

    module = load(args.source)
    if module.name != args.top:
        stop(f"SCAN FAIL: {args.source} holds {module.name}, not {args.top}")
    results, scan_flops, on_chains = trace(module, args.chains, partitions)
    report.append((args.top, results, scan_flops, on_chains, args.source))
    if args.source.endswith(".def"):
        target = os.path.join(args.out, f"{args.top}.v")
        write_verilog(module, widths, target)
        written.append(target)
    else:
        written.append(args.source)

    for name, chain_results, total, placed, path in report:
        print(f"{name}: {placed} of {total} scan flops on chains ({path})")
        for index, (length, inversion, _) in sorted(chain_results.items()):
            print(f"  chain {index}: {length} flops, {'inverted' if inversion else 'not inverted'}")
    with open(os.path.join(args.out, "chains.args"), "w") as out:
        for index, (length, inversion, _) in sorted(results.items()):
            out.write(f"+length{index}={length}\n+invert{index}={inversion}\n")
    with open(os.path.join(args.out, "netlists.f"), "w") as out:
        out.write("\n".join(written) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
