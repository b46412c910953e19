#!/usr/bin/env python3
import argparse
import json
import re
import sys

IDLE_LIMIT = 0.15
HALF_LIMIT = 0.60
MINIMUM_COVERAGE = 0.95
# A net that stays unknown for the whole window adds no power to the report.
# That is right only where it could not toggle, so the toggles that such nets
# could hide are bounded and held to a small share of those seen.
HIDDEN_TOGGLE_LIMIT = 0.01

# window figures of each testbench run
FIGURES = {
    "workload": ("power_start_ns", "power_end_ns"),
    "halfload": ("half_start_ns", "half_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+"
    r"|\S"
)
SAIF_NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"([-+0-9.eE]+)"
POWER_LINE = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}(?:\s+[-0-9.]+%)?\s*$")
# The extraction sees antenna diodes that the written netlist leaves out.
ANTENNA_WARNING = re.compile(r"^Warning 16(48|50): .* (instance|net) ANTENNA_\d+(:\w+)? not found\.$")


class CheckError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {what} {path}: {error.strerror}")


# testbench log of a whole run

def read_window(run, log_path, exit_status):
    if run not in FIGURES:
        raise CheckError(f"run {run} prints no power window; runs with one: {', '.join(FIGURES)}")
    text = read_text(log_path, "simulation log")
    lines = text.splitlines()
    problems = []
    if exit_status != 0:
        problems.append(f"the simulation exited with status {exit_status}"
                        + (" (time limit)" if exit_status == 124 else ""))
    header = [line for line in lines if re.match(rf"test {re.escape(run)}, seed \d+, clk [0-9.]+ ns", line)]
    if len(header) != 1:
        problems.append(f"{len(header)} header lines of test {run}, 1 expected")
    if "BENCH PASS" not in lines:
        problems.append("no BENCH PASS line")
    failures = [line for line in lines if line.startswith(("BENCH FAIL", "ERROR"))]
    if failures:
        problems.append(f"{len(failures)} failure lines, first: {failures[0]}")
    values = {}
    for name in FIGURES[run]:
        found = re.findall(rf"^FIGURE {name} ([0-9.]+)$", text, flags=re.M)
        if len(found) != 1:
            problems.append(f"figure {name} printed {len(found)} times, once expected")
        else:
            values[name] = float(found[0])
    if problems:
        raise CheckError(f"{log_path}: " + "; ".join(problems))

    start_ns, end_ns = (values[name] for name in FIGURES[run])
    if end_ns <= start_ns:
        raise CheckError(f"{log_path}: window ends at {end_ns} ns, before its start at {start_ns} ns")
    period = float(re.search(r"clk ([0-9.]+) ns", header[0]).group(1))
    # The figures are printed to 10 ps, so a window may begin just after a
    # clk edge instead of on it. Both ends round alike, which keeps the
    # number of clk cycles in the window exact.
    return {
        "run": run,
        "start_ns": start_ns,
        "end_ns": end_ns,
        "start_ps": round(start_ns * 1000),
        "end_ps": round(end_ns * 1000),
        "clk_ns": period,
        "cycles": round((end_ns - start_ns) / period),
    }


def command_window(arguments):
    window = read_window(arguments.run, arguments.log, arguments.exit_status)
    with open(arguments.out, "w") as handle:
        handle.write(f"{window['start_ps']} {window['end_ps']}\n")
        handle.write(json.dumps(window) + "\n")
    print(f"{arguments.run}: window {window['start_ns']:.2f} ns to {window['end_ns']:.2f} ns, "
          f"{window['cycles']} clk cycles")


def load_window(path):
    lines = read_text(path, "window").splitlines()
    try:
        return json.loads(lines[1])
    except (IndexError, ValueError):
        raise CheckError(f"cannot parse the window file {path}")


# pins of every instance and the net bit on each

def model_buses(paths):
    buses = {}
    declaration = re.compile(r"\b(?:input|output|inout)\s+(?:wire\s+|reg\s+)?\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*([^;]+);")
    for path in paths:
        text = read_text(path, "cell model")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            module, body = match.groups()
            for high, low, names in declaration.findall(body):
                for name in re.findall(r"\w+", names):
                    buses[(module, name)] = (int(high), int(low))
    return buses


def bits(range_high, range_low):
    step = -1 if range_high >= range_low else 1
    return list(range(range_high, range_low + step, step))


def read_netlist(path, buses):
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: the netlist ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression(ports):
        if tokens[position] == "{":
            take("{")
            result = expression(ports)
            while tokens[position] == ",":
                take(",")
                result += expression(ports)
            take("}")
            return result
        token = take()
        if re.match(r"\d", token):
            size = re.match(r"(\d+)'", token)
            return [None] * (int(size.group(1)) if size else 32)
        net = name(token)
        if tokens[position] == "[":
            take("[")
            high = int(take())
            low = high
            if tokens[position] == ":":
                take(":")
                low = int(take())
            take("]")
            return [f"{net}[{bit}]" for bit in bits(high, low)]
        if net in ports:
            return [f"{net}[{bit}]" for bit in bits(*ports[net])]
        return [net]

    take("module")
    top = name(take())
    while take() != ";":
        pass

    ports = {}
    scalar_ports = []
    nets = []
    instances = []
    while tokens[position] != "endmodule":
        keyword = take()
        if keyword in ("input", "output", "inout", "wire"):
            span = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                span = (high, low)
            while True:
                net = name(take())
                if span:
                    if keyword != "wire":
                        ports[net] = span
                    nets += [f"{net}[{bit}]" for bit in bits(*span)]
                else:
                    if keyword != "wire":
                        scalar_ports.append(net)
                    nets.append(net)
                if take() == ";":
                    break
        elif re.match(r"[A-Za-z_\\]", keyword) and keyword not in ("assign", "reg", "supply0", "supply1"):
            cell, instance = keyword, name(take())
            take("(")
            pins = []
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                connected = expression(ports) if tokens[position] != ")" else []
                take(")")
                if len(connected) == 1 and (cell, pin) not in buses:
                    pins.append((pin, connected[0]))
                elif connected:
                    if (cell, pin) not in buses:
                        raise CheckError(f"{path}: {len(connected)} bits on pin {pin} of {instance}, "
                                         f"and no bus {pin} in the model of {cell}")
                    indices = bits(*buses[(cell, pin)])
                    if len(indices) != len(connected):
                        raise CheckError(f"{path}: {len(connected)} bits on pin {pin} of {instance}, "
                                         f"{len(indices)} in the model of {cell}")
                    pins += [(f"{pin}[{index}]", net) for index, net in zip(indices, connected)]
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            instances.append((instance, cell, pins))
        else:
            raise CheckError(f"{path}: cannot parse a statement that begins with '{keyword}'")
    take("endmodule")
    if position != len(tokens):
        raise CheckError(f"{path}: text after endmodule")
    if len(set(nets)) != len(nets):
        raise CheckError(f"{path}: a net name is declared twice")
    port_bits = [f"{port}[{bit}]" for port, span in ports.items() for bit in bits(*span)]
    return top, nets, scalar_ports + port_bits, instances


# output and clock pins of every cell

LIBERTY_TOKEN = re.compile(r"(\w+)\s*\(([^(){};]*)\)\s*\{|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}]*?)\s*;|([{}])")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path, "Liberty")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        groups = []
        for match in LIBERTY_TOKEN.finditer(text):
            kind, names, attribute, value, brace = match.groups()
            if kind:
                groups.append((kind, [name.strip().strip('"') for name in names.split(",")]))
                if kind == "cell" and len(groups) == 2:
                    cells[groups[-1][1][0]] = (set(), set())
            elif brace == "}":
                if not groups:
                    raise CheckError(f"{path}: a group closes that was never opened, near offset {match.start()}")
                groups.pop()
            elif brace == "{":
                raise CheckError(f"{path}: a group without a name opens near offset {match.start()}")
            elif len(groups) >= 3 and groups[1][0] == "cell" and groups[-1][0] in ("pin", "bus"):
                outputs, clocks = cells[groups[1][1][0]]
                value = value.strip('"').strip()
                if attribute == "direction" and value == "output":
                    outputs.update(groups[-1][1])
                elif attribute == "clock" and value == "true":
                    clocks.update(groups[-1][1])
        if groups:
            raise CheckError(f"{path}: the file ends inside group {groups[-1][0]}")
    if not cells:
        raise CheckError(f"no cells in {', '.join(paths)}")
    return cells


# simulator activity of the block's nets

def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_simulator_saif(path):
    text = read_text(path, "activity file")
    header = {}
    scopes = []
    depth = 0
    nets = {}
    in_nets = False
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        match = SAIF_NET.fullmatch(line)
        if match:
            if not in_nets or len(scopes) != 2:
                raise CheckError(f"{path}:{number}: net record outside the block's scope")
            net = unescape(match.group(1))
            counts = tuple(int(value) for value in match.groups()[1:])
            if net in nets:
                raise CheckError(f"{path}:{number}: net {net} listed twice")
            nets[net] = counts
            continue
        match = re.fullmatch(r"\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)\s*(.*)\)", line)
        if match and depth == 1:
            header[match.group(1)] = match.group(2).strip()
        elif line == "(SAIFILE" and depth == 0:
            depth = 1
        elif line.startswith("(INSTANCE "):
            if in_nets:
                raise CheckError(f"{path}:{number}: an instance below the block's nets")
            scopes.append(line.split(None, 1)[1])
            depth += 1
        elif line == "(NET":
            in_nets = True
            depth += 1
        elif line == ")":
            in_nets = False
            depth -= 1
        else:
            raise CheckError(f"{path}:{number}: cannot parse '{line[:60]}'")
    if depth != 0:
        raise CheckError(f"{path}: the activity file ends early")
    if header.get("TIMESCALE") != "1 ps":
        raise CheckError(f"{path}: timescale '{header.get('TIMESCALE')}', 1 ps expected")
    if not header.get("DURATION", "").isdigit():
        raise CheckError(f"{path}: no duration")
    duration = int(header["DURATION"])
    for net, (low, high, unknown, _) in nets.items():
        if low + high + unknown != duration:
            raise CheckError(f"{path}: net {net} is described for {low + high + unknown} ps of {duration} ps")
    return "/".join(scopes), duration, nets


def hidden_toggles(unknown, drivers, activity, ceiling):
    # A net unknown throughout can toggle no more often than the inputs of
    # its driver together, or the clock pins alone where the driver holds
    # state. Inputs that are themselves unknown throughout count with their
    # own bound.
    bounds = {}
    for start in unknown:
        if start in bounds:
            continue
        stack = [(start, False)]
        open_nets = set()
        while stack:
            net, expanded = stack.pop()
            if net in bounds:
                continue
            sources = drivers.get(net, ())
            if not expanded:
                open_nets.add(net)
                stack.append((net, True))
                stack += [(source, False) for source in sources
                          if source in unknown and source not in bounds and source not in open_nets]
                continue
            total = sum(bounds.get(source, 0) if source in unknown else activity.get(source, (0, 0, 0, 0))[3]
                        for source in sources)
            bounds[net] = min(total, ceiling)
            open_nets.discard(net)
    return bounds


def command_activity(arguments):
    window = load_window(arguments.window)
    log = read_text(arguments.log, "simulation log").splitlines()
    failures = [line for line in log if line.startswith(("BENCH FAIL", "ERROR"))]
    if failures:
        raise CheckError(f"{arguments.log}: {len(failures)} failure lines before the window's end, "
                         f"first: {failures[0]}")

    # The run stops at its last event before the window's end, and the
    # activity ends there too. clk changes every half period, so a longer
    # shortfall means that the run stopped early.
    scope, duration, activity = read_simulator_saif(arguments.saif)
    expected = window["end_ps"] - window["start_ps"]
    shortfall = expected - duration
    if not 0 <= shortfall <= window["clk_ns"] * 500:
        raise CheckError(f"{arguments.saif}: activity over {duration} ps, the window is {expected} ps")

    buses = model_buses(arguments.models)
    top, nets, ports, instances = read_netlist(arguments.netlist, buses)
    cells = read_liberty(arguments.liberty)
    known = set(nets)
    strangers = [net for net in activity if net not in known]
    if strangers:
        raise CheckError(f"{arguments.saif}: {len(strangers)} nets not in the netlist, first: {strangers[0]}")
    missing = [net for net in nets if net not in activity]
    unknown_always = sum(1 for counts in activity.values() if counts[2] == duration)
    unknown_sometimes = sum(1 for counts in activity.values() if 0 < counts[2] < duration)
    unknown_share = sum(counts[2] for counts in activity.values()) / (duration * len(activity)) if activity else 0.0

    unknown = {net for net, counts in activity.items() if counts[2] == duration}
    drivers = {}
    for instance, cell, connections in instances:
        if cell not in cells:
            raise CheckError(f"no Liberty cell {cell} for instance {instance}")
        outputs, clocks = cells[cell]
        sources = [net for pin, net in connections
                   if net is not None and pin.split("[")[0] not in outputs
                   and (not clocks or pin.split("[")[0] in clocks)]
        for pin, net in connections:
            if net in unknown and pin.split("[")[0] in outputs:
                drivers[net] = sources
    busiest = max((counts[3] for counts in activity.values()), default=0)
    bounds = hidden_toggles(unknown, drivers, activity, busiest)
    hiding = sorted((net for net, bound in bounds.items() if bound > 0), key=lambda net: -bounds[net])

    def record(name, counts):
        low, high, unknown, toggles = counts
        return f"({name} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n"

    pins = 0
    with open(arguments.out, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n")
        handle.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE {top}\n(NET\n")
        for net in ports:
            if net in activity:
                handle.write(record(net, activity[net]))
                pins += 1
        handle.write(")\n")
        for instance, _, connections in instances:
            annotated = [(pin, net) for pin, net in connections if net in activity]
            if not annotated:
                continue
            handle.write(f"(INSTANCE {instance}\n(NET\n")
            for pin, net in annotated:
                handle.write(record(pin, activity[net]))
            handle.write(")\n)\n")
            pins += len(annotated)
        handle.write(")\n)\n")

    stats = {
        "run": window["run"],
        "scope": scope,
        "duration_ps": duration,
        "nets": len(nets),
        "nets_with_activity": len(nets) - len(missing),
        "nets_without_activity": missing[:5],
        "nets_unknown_throughout": unknown_always,
        "nets_unknown_at_times": unknown_sometimes,
        "unknown_share": unknown_share,
        "toggles": sum(counts[3] for counts in activity.values()),
        "unknown_nets_that_could_toggle": len(hiding),
        "unknown_toggle_bound": sum(bounds.values()),
        "unknown_nets_busiest": [[net, bounds[net]] for net in hiding[:5]],
        "instances": len(instances),
        "pins_written": pins,
    }
    with open(arguments.stats, "w") as handle:
        json.dump(stats, handle, indent=1)
    print(f"{window['run']}: {stats['nets_with_activity']} of {len(nets)} nets with activity, "
          f"{pins} pins written, {100 * unknown_share:.1f}% of net time unknown")


# power per run and the ratios

def read_power(path):
    groups = {}
    for line in read_text(path, "power report").splitlines():
        match = POWER_LINE.match(line.strip())
        if match and match.group(1) in POWER_GROUPS:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = [group for group in POWER_GROUPS if group not in groups]
    if missing:
        raise CheckError(f"{path}: no line for {', '.join(missing)}")
    return groups


def read_annotation(path):
    counts = {}
    for line in read_text(path, "annotation report").splitlines():
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip():
            raise CheckError(f"{path}: cannot parse '{line.strip()}'")
    if "saif" not in counts:
        raise CheckError(f"{path}: no count of annotated pins")
    return counts


def read_seconds(path):
    text = read_text(path, "run time").strip()
    try:
        return float(text.splitlines()[-1])
    except (IndexError, ValueError):
        raise CheckError(f"cannot parse the run time in {path}")


def judge_run(directory, run):
    problems = []
    window = load_window(f"{directory}/{run}.window")
    stats = json.loads(read_text(f"{directory}/{run}.activity", "activity summary"))
    annotation = read_annotation(f"{directory}/{run}.annotation")
    power = read_power(f"{directory}/{run}.power")

    coverage = stats["nets_with_activity"] / stats["nets"] if stats["nets"] else 0.0
    if coverage < MINIMUM_COVERAGE:
        problems.append(f"{run}: activity on {100 * coverage:.1f}% of the nets, at least "
                        f"{100 * MINIMUM_COVERAGE:.0f}% required (none on {', '.join(stats['nets_without_activity'])})")
    if "unknown_toggle_bound" not in stats:
        problems.append(f"{run}: the activity summary gives no bound on the toggles of unknown nets")
    elif stats["unknown_toggle_bound"] > HIDDEN_TOGGLE_LIMIT * stats["toggles"]:
        share = stats["unknown_toggle_bound"] / stats["toggles"] if stats["toggles"] else float("inf")
        busiest = ", ".join(f"{net} ({bound})" for net, bound in stats["unknown_nets_busiest"][:3])
        problems.append(f"{run}: {stats['unknown_nets_that_could_toggle']} nets unknown throughout the window "
                        f"could toggle {stats['unknown_toggle_bound']} times, {100 * share:.1f}% of the "
                        f"{stats['toggles']} toggles seen, at most {100 * HIDDEN_TOGGLE_LIMIT:.0f}% allowed "
                        f"(most: {busiest})")
    if annotation["saif"] != stats["pins_written"]:
        problems.append(f"{run}: {annotation['saif']} pins annotated, {stats['pins_written']} written; "
                        f"the names of the activity file do not match the netlist")

    warnings = []
    for line in read_text(f"{directory}/{run}.sta.log", "timing log").splitlines():
        if line.startswith("Error"):
            problems.append(f"{run}: {line}")
        elif line.startswith("Warning"):
            if ANTENNA_WARNING.match(line):
                warnings.append(line)
            else:
                problems.append(f"{run}: {line}")
    total = power["Total"][3]
    if not total > 0.0:
        problems.append(f"{run}: total power {total} W")
    return {
        "run": run,
        "window": window,
        "stats": stats,
        "annotation": annotation,
        "power": power,
        "coverage": coverage,
        "antenna_warnings": len(warnings),
        "seconds": read_seconds(f"{directory}/{run}.seconds"),
        "window_seconds": read_seconds(f"{directory}/{run}.window.seconds"),
    }, problems


# Cells of the layout that the written netlist leaves out (decaps, fill and
# antenna diodes) draw leakage in every load. The timer reads the netlist, so
# their leakage is counted here from the final DEF and the cell library.
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
LEAKAGE_UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3, "1W": 1.0}


def read_cell_leakage(path):
    text = read_text(path, "Liberty")
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?\s*;', text)
    if not unit or unit.group(1) not in LEAKAGE_UNITS:
        raise CheckError(f"{path}: no leakage_power_unit that the check knows")
    scale = LEAKAGE_UNITS[unit.group(1)]
    leakage = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{(.*?)\bcell_leakage_power\s*:\s*([-+0-9.eE]+)",
                             text, flags=re.S):
        if re.search(r"\bcell\s*\(", match.group(2)):
            continue
        leakage[match.group(1)] = float(match.group(3)) * scale
    if not leakage:
        raise CheckError(f"{path}: no cell_leakage_power found")
    return leakage


def physical_leakage(def_path, netlist_path, liberty_path):
    """Leakage in watts of the DEF's cells that the netlist leaves out, by cell."""
    instances = set()
    for line in read_text(netlist_path, "netlist").splitlines():
        match = NETLIST_INSTANCE.match(line)
        if match:
            # an escaped Verilog name loses its backslash, a DEF name the escapes of its brackets
            instances.add(match.group(2).rstrip().removeprefix("\\"))
    if not instances:
        raise CheckError(f"{netlist_path}: no cell instances read")
    counts = {}
    inside = False
    found = 0
    for line in read_text(def_path, "DEF").splitlines():
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            inside = False
            break
        if not inside:
            continue
        match = DEF_COMPONENT.match(line)
        if not match:
            continue
        found += 1
        name, cell = match.groups()
        if name.replace("\\", "") in instances:
            continue
        counts[cell] = counts.get(cell, 0) + 1
    if not found:
        raise CheckError(f"{def_path}: no components read")
    leakage = read_cell_leakage(liberty_path)
    unknown = sorted(cell for cell in counts if cell not in leakage)
    if unknown:
        raise CheckError(f"{def_path}: cells left out of the netlist without a leakage figure: {', '.join(unknown)}")
    return {cell: (count, count * leakage[cell]) for cell, count in sorted(counts.items())}


def command_report(arguments):
    slots = (("full", arguments.full), ("half", arguments.half), ("idle", arguments.idle))
    results = {}
    problems = []
    for slot, run in slots:
        if run not in results:
            try:
                results[run], found = judge_run(arguments.dir, run)
                problems += found
            except CheckError as error:
                problems.append(f"{run}: {error}")

    try:
        physical = physical_leakage(arguments.def_file, arguments.netlist, arguments.cell_liberty)
    except CheckError as error:
        problems.append(f"cells outside the netlist: {error}")
        physical = {}
    physical_watts = sum(watts for _, watts in physical.values())
    for run, result in results.items():
        result["power"]["Physical"] = [0.0, 0.0, physical_watts, physical_watts]
        total = result["power"]["Total"]
        result["power"]["Total"] = total[:2] + [total[2] + physical_watts, total[3] + physical_watts]

    lines = ["Power of bmr at the typical corner (1.20 V, 25 C), routed netlist with extracted parasitics", ""]
    lines.append(f"netlist     {arguments.netlist}")
    lines.append(f"parasitics  {arguments.spef}")
    lines.append(f"layout      {arguments.def_file} (cells that the netlist leaves out, leakage from "
                 f"{arguments.cell_liberty})")
    lines.append("")
    lines.append(f"{'slot':<6}{'run':<10}{'window (ns)':<24}{'cycles':>7}  {'nets with activity':<26}"
                 f"{'unknown':>8}{'power (mW)':>12}")
    power = {}
    for slot, run in slots:
        result = results.get(run)
        if not result:
            lines.append(f"{slot:<6}{run:<10}not measured")
            continue
        window, stats = result["window"], result["stats"]
        power[slot] = result["power"]["Total"][3]
        covered = f"{stats['nets_with_activity']} of {stats['nets']} ({100 * result['coverage']:.1f}%)"
        span = f"{window['start_ns']:.2f} to {window['end_ns']:.2f}"
        lines.append(f"{slot:<6}{run:<10}{span:<24}{window['cycles']:>7}  {covered:<26}"
                     f"{100 * stats['unknown_share']:>7.1f}%{1000 * power[slot]:>12.3f}")
    lines.append("")

    lines.append("Power by group (mW): internal, switching, leakage, total")
    for slot, run in slots:
        result = results.get(run)
        if not result:
            continue
        lines.append(f"{slot} ({run})")
        for group in POWER_GROUPS[:-1] + ("Physical", "Total"):
            values = "".join(f"{1000 * value:>12.4f}" for value in result["power"][group])
            lines.append(f"  {group:<14}{values}")
    lines.append("")

    lines.append("Physical: leakage of the layout's cells that the netlist leaves out, added to every load")
    for cell, (count, watts) in physical.items():
        lines.append(f"  {cell:<20}{count:>8}{1000 * watts:>12.4f} mW")
    lines.append("")

    verdicts = []
    if "full" in power and power["full"] > 0.0:
        for slot, limit in (("idle", IDLE_LIMIT), ("half", HALF_LIMIT)):
            if slot not in power:
                continue
            ratio = power[slot] / power["full"]
            passed = ratio < limit
            verdicts.append(passed)
            lines.append(f"{'PASS' if passed else 'FAIL'} {slot}/full {100 * ratio:.1f}%, "
                         f"below {100 * limit:.0f}% required")
    if len(verdicts) != 2:
        problems.append("the ratios could not be formed")
    lines.append("")

    lines.append("Runs")
    for run, result in results.items():
        stats = result["stats"]
        lines.append(f"  {run}: simulation {result['seconds']:.0f} s to the end and {result['window_seconds']:.0f} s "
                     f"to the window's end, activity over {stats['duration_ps'] / 1000:.3f} ns, "
                     f"{stats['pins_written']} pins annotated, "
                     f"{stats['nets_unknown_throughout']} nets unknown throughout the window "
                     f"({stats.get('unknown_nets_that_could_toggle', '?')} of them could toggle, at most "
                     f"{stats.get('unknown_toggle_bound', '?')} times against {stats['toggles']} toggles seen) and "
                     f"{stats['nets_unknown_at_times']} at times, "
                     f"{result['antenna_warnings']} parasitics warnings on antenna diodes")
    if len({run for _, run in slots}) < 3:
        lines.append("  note: one run feeds more than one slot")
    lines.append("")

    for problem in problems:
        lines.append(f"FAIL {problem}")
    failed = bool(problems) or not all(verdicts)
    lines.append(f"power check: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Idle and half-load power of bmr against full load.")
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("window", help="window of a whole testbench run")
    window.add_argument("run")
    window.add_argument("log")
    window.add_argument("out")
    window.add_argument("--exit-status", type=int, default=0)

    activity = commands.add_parser("activity", help="activity of the window at every pin")
    activity.add_argument("--netlist", required=True)
    activity.add_argument("--models", nargs="+", required=True)
    activity.add_argument("--liberty", nargs="+", required=True)
    activity.add_argument("--window", required=True)
    activity.add_argument("--log", required=True)
    activity.add_argument("--stats", required=True)
    activity.add_argument("saif")
    activity.add_argument("out")

    report = commands.add_parser("report", help="power of the three runs and the ratios")
    report.add_argument("--dir", required=True)
    report.add_argument("--full", required=True)
    report.add_argument("--half", required=True)
    report.add_argument("--idle", required=True)
    report.add_argument("--netlist", required=True)
    report.add_argument("--spef", required=True)
    report.add_argument("--def", dest="def_file", required=True)
    report.add_argument("--cell-liberty", required=True)
    report.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "window":
            command_window(arguments)
        elif arguments.command == "activity":
            command_activity(arguments)
        else:
            return command_report(arguments)
    except CheckError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
