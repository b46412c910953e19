#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\[[^\]]*\]|//[^\n]*|/\*.*?\*/|\S", re.S)

# cells a chain may pass: input pin, then output pins with their inversion
PASSING = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*$"), "A", {"X": 0}),
    (re.compile(r"sg13g2_inv_\w+$"), "A", {"Y": 1}),
    (re.compile(r"sg13g2_dl[hl]\w*$"), "D", {"Q": 0, "Q_N": 1}),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")
SCAN_OUTPUTS = {"Q": 0, "Q_N": 1}
SCAN_IN = re.compile(r"scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]$")


class NetlistError(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def bit_range(text):
    # "[15:0]" gives 15, 0; "[3]" gives 3, 3
    parts = text[1:-1].split(":")
    try:
        values = [int(part) for part in parts]
    except ValueError:
        raise NetlistError(f"unparsed range {text}")
    return values[0], values[-1]


def bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_models(paths):
    # output pins of every cell and macro model
    outputs = {}
    for path in paths:
        stream = tokens(path)
        module = None
        index = 0
        while index < len(stream):
            token = stream[index]
            if token == "module":
                module = stream[index + 1]
                outputs[module] = set()
            elif token == "endmodule":
                module = None
            elif token == "output" and module is not None:
                index += 1
                while stream[index] not in (";", ")", "input", "inout", "output"):
                    if re.match(r"[A-Za-z_]", stream[index]) and stream[index] not in ("reg", "wire", "logic", "signed"):
                        outputs[module].add(stream[index])
                    index += 1
                continue
            index += 1
    return outputs


class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.connections = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.parse(tokens(path), top)

    def parse(self, stream, top):
        index = 0
        found = False
        while index < len(stream):
            if stream[index] == "module" and stream[index + 1] == top:
                found = True
                index = stream.index(";", index) + 1
                break
            index += 1
        if not found:
            raise NetlistError(f"no module {top}")

        while True:
            if index >= len(stream):
                raise NetlistError(f"module {top} has no endmodule")
            token = stream[index]
            if token == "endmodule":
                return
            end = stream.index(";", index)
            statement = stream[index:end]
            index = end + 1
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declare(statement)
            elif token == "assign":
                raise NetlistError(f"assign statement not supported: {' '.join(statement[:6])}")
            else:
                self.instance(statement)

    def declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        if rest and rest[0] == "wire":
            rest = rest[1:]
        msb = lsb = None
        if rest and rest[0].startswith("["):
            msb, lsb = bit_range(rest[0])
            rest = rest[1:]
        for name in rest:
            if name == ",":
                continue
            names = [name] if msb is None else [f"{name}[{bit}]" for bit in bits(msb, lsb)]
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind == "input":
                self.inputs.update(names)
            elif kind == "output":
                self.outputs.update(names)

    def expression(self, stream):
        # list of single-bit nets, most significant first; constants as None
        result = []
        index = 0
        while index < len(stream):
            token = stream[index]
            index += 1
            if token in ("{", "}", ","):
                continue
            if "'" in token:
                width = int(token.split("'")[0])
                result.extend([None] * width)
                continue
            if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
                raise NetlistError(f"unparsed connection {' '.join(stream)}")
            if index < len(stream) and stream[index].startswith("["):
                msb, lsb = bit_range(stream[index])
                index += 1
                result.extend(f"{token}[{bit}]" for bit in bits(msb, lsb))
            elif token in self.widths:
                msb, lsb = self.widths[token]
                result.extend(f"{token}[{bit}]" for bit in bits(msb, lsb))
            else:
                result.append(token)
        return result

    def instance(self, statement):
        if len(statement) < 3 or statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"unparsed statement: {' '.join(statement[:8])}")
        cell, name = statement[0], statement[1].lstrip("\\")
        if name in self.cells:
            raise NetlistError(f"instance {name} appears twice")
        pins = {}
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"instance {name}: positional or unparsed connection")
            pin = body[index + 1]
            depth = 0
            start = index + 3
            index = start
            while body[index] != ")" or depth > 0:
                if body[index] == "(":
                    depth += 1
                elif body[index] == ")":
                    depth -= 1
                index += 1
            pins[pin] = self.expression(body[start:index])
            index += 1
        self.cells[name] = cell
        self.connections[name] = pins


def passing(cell):
    for pattern, pin, outputs in PASSING:
        if pattern.match(cell):
            return pin, outputs
    return None


def trace(netlist, models):
    drivers = {}
    for name, cell in netlist.cells.items():
        if cell not in models:
            raise NetlistError(f"cell {cell} of {name} has no model")
        outputs = models[cell]
        for pin, nets in netlist.connections[name].items():
            for net in nets:
                if net is None:
                    continue
                if pin in outputs:
                    if net in drivers:
                        other = drivers[net]
                        raise NetlistError(f"net {net} driven by {other[0]} {other[1]} and {name} {pin}")
                    drivers[net] = (name, pin)

    # walk back from every scan input pin and scan output port to its source
    def source(net, target):
        inverted = 0
        passed = []
        while True:
            match = SCAN_IN.match(net)
            if net in netlist.inputs and net not in drivers:
                if match:
                    return ("in", int(match.group(1))), inverted
                raise NetlistError(f"{target}: reaches input port {net}")
            if net not in drivers:
                raise NetlistError(f"{target}: net {net} has no driver")
            name, pin = drivers[net]
            cell = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin in SCAN_OUTPUTS:
                return ("flop", name), inverted ^ SCAN_OUTPUTS[pin]
            through = passing(cell)
            if through is None or pin not in through[1]:
                raise NetlistError(f"{target}: net {net} driven by {cell} {name} pin {pin}")
            if name in passed:
                raise NetlistError(f"{target}: loop through {name}")
            passed.append(name)
            inverted ^= through[1][pin]
            nets = netlist.connections[name].get(through[0], [])
            if len(nets) != 1 or nets[0] is None:
                raise NetlistError(f"{target}: {cell} {name} pin {through[0]} is tied or open")
            net = nets[0]

    flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    following = {}
    errors = []

    def link(origin, step):
        following.setdefault(origin, []).append(step)

    for name in flops:
        nets = netlist.connections[name].get("SCD", [])
        try:
            if len(nets) != 1 or nets[0] is None:
                raise NetlistError(f"{name}: SCD is tied or open")
            origin, inverted = source(nets[0], name)
            link(origin, (("flop", name), inverted))
        except NetlistError as error:
            errors.append(str(error))

    ports = sorted((int(SCAN_OUT.match(port).group(1)), port) for port in netlist.outputs if SCAN_OUT.match(port))
    if not ports:
        raise NetlistError("no scan_out ports")
    for chain, port in ports:
        try:
            origin, inverted = source(port, port)
            link(origin, (("out", chain), inverted))
        except NetlistError as error:
            errors.append(str(error))

    for origin, steps in following.items():
        if len(steps) > 1:
            names = ", ".join(f"{step[0][1]}" if step[0][0] == "flop" else f"scan_out[{step[0][1]}]" for step in steps)
            start = origin[1] if origin[0] == "flop" else f"scan_in[{origin[1]}]"
            errors.append(f"fork after {start}: {len(steps)} successors ({names})")

    chains = {}
    placed = set()
    for chain, _ in ports:
        order = []
        node = ("in", chain)
        inverted = 0
        while True:
            steps = following.get(node, [])
            if not steps:
                last = node[1] if node[0] == "flop" else f"scan_in[{chain}]"
                errors.append(f"chain {chain}: ends after {last} ({len(order)} flops traced)")
                break
            node, step_inverted = steps[0]
            inverted ^= step_inverted
            if node[0] == "out":
                if node[1] != chain:
                    errors.append(f"chain {chain}: reaches scan_out[{node[1]}] after {len(order)} flops")
                elif not order:
                    errors.append(f"chain {chain}: holds no flop")
                else:
                    chains[chain] = (order, inverted)
                break
            if node[1] in placed:
                errors.append(f"chain {chain}: {node[1]} is on a chain already")
                break
            placed.add(node[1])
            order.append((node[1], inverted))

    if len(chains) == len(ports):
        missing = [name for name in flops if name not in placed]
        if missing:
            errors.append(f"{len(missing)} scan flops on no chain: {', '.join(missing[:3])}")
    return chains, len(ports), len(flops), errors


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist and locate flops on them.")
    parser.add_argument("netlist")
    parser.add_argument("flops", nargs="*", metavar="LABEL=INSTANCE",
                        help="print the chain, position, length and inversions of each instance as plusargs")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--top", default="bmr")
    parser.add_argument("--order", help="write every chain's flops in order to this file")
    args = parser.parse_args()

    wanted = []
    for item in args.flops:
        label, _, instance = item.partition("=")
        if not re.fullmatch(r"[A-Za-z_]\w*", label) or not instance:
            parser.error(f"expected LABEL=INSTANCE, got {item}")
        wanted.append((label, instance.lstrip("\\")))

    try:
        models = read_models(args.models)
        netlist = Netlist(args.netlist, args.top)
        chains, ports, flops, errors = trace(netlist, models)
    except (NetlistError, OSError, IndexError, ValueError) as error:
        print(f"FAIL scan chains: {args.netlist}: {error}", file=sys.stderr)
        return 1

    if errors:
        for error in errors[:20]:
            print(f"FAIL scan chains: {error}", file=sys.stderr)
        if len(errors) > 20:
            print(f"FAIL scan chains: {len(errors) - 20} more", file=sys.stderr)
        return 1

    # position 0 is the flop next to scan_in; inversions are counted from
    # scan_in to the flop's state and from that state to scan_out
    where = {}
    for chain, (order, inverted) in chains.items():
        for position, (name, invert_in) in enumerate(order):
            where[name] = (chain, position, len(order), invert_in, invert_in ^ inverted)

    if args.order:
        with open(args.order, "w") as handle:
            handle.write("chain position flop invert_in invert_out\n")
            for chain in sorted(chains):
                order, inverted = chains[chain]
                for position, (name, invert_in) in enumerate(order):
                    handle.write(f"{chain} {position} {name} {invert_in} {invert_in ^ inverted}\n")

    plusargs = []
    located = []
    for label, instance in wanted:
        if instance not in where:
            kind = netlist.cells.get(instance)
            reason = "no such instance" if kind is None else f"{kind} is not a scan flop"
            print(f"FAIL scan chains: {label} {instance}: {reason}", file=sys.stderr)
            return 1
        chain, position, length, invert_in, invert_out = where[instance]
        located.append(f"{label}: {instance} chain {chain} position {position} of {length}")
        plusargs += [f"+{label}_chain={chain}", f"+{label}_position={position}", f"+{label}_length={length}",
                     f"+{label}_invert_in={invert_in}", f"+{label}_invert_out={invert_out}"]

    lengths = [len(chains[chain][0]) for chain in sorted(chains)]
    print(f"PASS scan chains: {ports} chains, {flops} scan flops, lengths {min(lengths)} to {max(lengths)}", file=sys.stderr)
    for line in located:
        print(line, file=sys.stderr)
    if plusargs:
        print(" ".join(plusargs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
