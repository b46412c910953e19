#!/usr/bin/env python3
import re
import sys

MINIMUM_SHARE = 90.0
CLOCK_PORTS = ("clk", "reg_clk", "tck")

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_")
FLOP = re.compile(r"sg13g2_s?df")

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?"
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+"
    r"|\S"
)


class NetlistError(Exception):
    pass


def net_name(token):
    if token.startswith("\\"):
        return token
    return re.sub(r"\s+", "", token)


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    current = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current != ["endmodule"]:
        raise NetlistError("netlist ends before endmodule")


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read the netlist: {error.strerror}")
    if not text.strip():
        raise NetlistError("the netlist is empty")

    inputs = set()
    instances = []
    aliases = {}
    modules = 0
    for tokens in statements(text):
        if tokens[:1] == ["endmodule"]:
            tokens = tokens[1:]
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "module":
            modules += 1
        elif keyword == "input":
            names = [t for t in tokens[1:] if t not in ",[]:" and not t.isdigit()]
            inputs.update(net_name(t) for t in names)
        elif keyword in ("output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            if len(tokens) == 4 and tokens[2] == "=":
                aliases[net_name(tokens[1])] = net_name(tokens[3])
        else:
            instances.append(parse_instance(tokens))
    if modules != 1:
        raise NetlistError(f"{modules} modules, a flat netlist of one expected")
    if not instances:
        raise NetlistError("no instances")
    return inputs, instances, aliases


def parse_instance(tokens):
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        raise NetlistError("cannot parse statement: " + " ".join(tokens[:6]))
    cell, name = tokens[0], tokens[1]
    pins = {}
    position = 3
    while position < len(tokens) - 1:
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if token != "." or tokens[position + 2] != "(":
            raise NetlistError(f"cannot parse pins of {name}")
        pin = tokens[position + 1]
        depth = 1
        end = position + 3
        while depth:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
            end += 1
        value = tokens[position + 3:end - 1]
        pins[pin] = net_name(value[0]) if len(value) == 1 else None
        position = end
    return cell, name, pins


def trace(net, drivers, aliases, inputs):
    gated = False
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in inputs:
            return net, gated
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return f"undriven net {net}", gated
        cell, name, pin, pins = drivers[net]
        if BUFFER.match(cell) and pins.get("A"):
            net = pins["A"]
        elif CLOCK_GATE.match(cell) and pin == "GCLK" and pins.get("CLK"):
            gated = True
            net = pins["CLK"]
        else:
            return f"{cell} {name}", gated
    return f"loop at {net}", gated


def check(path):
    results = []
    try:
        inputs, instances, aliases = read_netlist(path)
    except NetlistError as error:
        return [], [(False, "read", str(error))]
    except (IndexError, UnicodeDecodeError) as error:
        return [], [(False, "read", f"cannot parse the netlist: {error}")]

    drivers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, name, pin, pins)

    # flops by clock root
    counts = {}
    untraced = []
    gates = 0
    for cell, name, pins in instances:
        if CLOCK_GATE.match(cell):
            gates += 1
        if not FLOP.match(cell):
            continue
        if not pins.get("CLK"):
            untraced.append(f"{name} (CLK open)")
            continue
        root, gated = trace(pins["CLK"], drivers, aliases, inputs)
        if root not in CLOCK_PORTS:
            untraced.append(f"{name} ({root})")
            continue
        total, behind = counts.get(root, (0, 0))
        counts[root] = (total + 1, behind + gated)

    # per clock, for information
    flops = sum(total for total, _ in counts.values()) + len(untraced)
    behind = sum(gated for _, gated in counts.values())
    rows = [(port, *counts.get(port, (0, 0))) for port in CLOCK_PORTS]
    if untraced:
        rows.append(("untraced", len(untraced), 0))
    rows.append(("all", flops, behind))
    table = [f"{'clock':<8} {'flops':>6} {'gated':>6} {'share':>7}"]
    for port, total, gated in rows:
        share = f"{100.0 * gated / total:.1f}%" if total else "-"
        table.append(f"{port:<8} {total:>6} {gated:>6} {share:>7}")

    # the target counts every flop of the block, untraced ones as ungated
    share = 100.0 * behind / flops if flops else 0.0
    ok = flops > 0 and share >= MINIMUM_SHARE
    text = (f"{behind} of {flops} flops behind a clock gate ({share:.2f}%), "
            f"at least {MINIMUM_SHARE:.0f}% required, {gates} clock gates")
    results.append((ok, "gated flops", text))

    if untraced:
        listed = ", ".join(untraced[:5])
        if len(untraced) > 5:
            listed += f" and {len(untraced) - 5} more"
        results.append((False, "clock roots", f"{len(untraced)} flops not traced to {', '.join(CLOCK_PORTS)}: {listed}"))
    else:
        results.append((True, "clock roots", f"every flop traced to {', '.join(CLOCK_PORTS)}"))
    return table, results


def main(paths):
    if not paths:
        print("FAIL read: no netlist given")
        return 1
    failed = 0
    for path in paths:
        table, results = check(path)
        if table:
            print(f"{path}:")
            print("\n".join("  " + line for line in table))
        for ok, name, text in results:
            print(f"{'PASS' if ok else 'FAIL'} {name}: {text} [{path}]")
            failed += not ok
    print(f"gated flops: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
