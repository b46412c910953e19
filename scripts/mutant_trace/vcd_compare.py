#!/usr/bin/env python3
"""Compare the waveforms of an unmutated and a mutated bench run."""

import argparse
import os
import re
import sys

SCALAR_VALUES = "01xzXZ"
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class VcdError(Exception):
    pass


class Vcd:
    """Header and a stream of value changes, read one line at a time."""

    def __init__(self, path):
        self.path = path
        try:
            self.file = open(path, "r", encoding="ascii", errors="strict")
            empty = os.path.getsize(path) == 0
        except OSError as error:
            raise VcdError(f"{path} can't be read: {error}")
        if empty:
            raise VcdError(f"{path} is empty")
        self.line_number = 0
        self.names = {}
        self.widths = {}
        self.ns_per_tick = None
        self.end_time = None
        self.read_header()

    def error(self, message):
        return VcdError(f"{self.path} line {self.line_number}: {message}")

    def lines(self):
        for line in self.file:
            self.line_number += 1
            yield line

    def read_header(self):
        scope = []
        tokens = []
        source = self.lines()
        for line in source:
            tokens.extend(line.split())
            if not tokens or tokens[-1] != "$end":
                if tokens and not tokens[0].startswith("$"):
                    raise self.error(f"unexpected '{line.strip()}' in the header")
                continue
            keyword = tokens[0]
            if keyword == "$scope":
                if len(tokens) != 4:
                    raise self.error("bad $scope")
                scope.append(tokens[2])
            elif keyword == "$upscope":
                if not scope:
                    raise self.error("$upscope outside any scope")
                scope.pop()
            elif keyword == "$var":
                if len(tokens) not in (6, 7) or not tokens[2].isdigit():
                    raise self.error("bad $var")
                width, code, name = int(tokens[2]), tokens[3], tokens[4]
                full = ".".join(scope + [name])
                self.names.setdefault(code, []).append(full)
                if self.widths.setdefault(code, width) != width:
                    raise self.error(f"code {code} declared with two widths")
            elif keyword == "$timescale":
                text = "".join(tokens[1:-1])
                number = text.rstrip("munpfs")
                unit = text[len(number):]
                if unit not in UNITS or not number.isdigit():
                    raise self.error(f"timescale '{text}' not understood")
                self.ns_per_tick = int(number) * UNITS[unit]
            elif keyword == "$enddefinitions":
                break
            tokens = []
        else:
            raise self.error("no $enddefinitions")
        if self.ns_per_tick is None:
            raise self.error("no $timescale")
        if not self.names:
            raise self.error("no signals")
        self.body = source

    def last_time(self):
        """Time of the last step, read from the end of the file."""
        with open(self.path, "rb") as file:
            file.seek(0, 2)
            size = file.tell()
            file.seek(max(0, size - (1 << 20)))
            tail = file.read().decode("ascii", "replace").splitlines()
        for line in reversed(tail):
            if line.startswith("#") and line[1:].strip().isdigit():
                return int(line[1:])
        raise VcdError(f"{self.path}: no time step in its last megabyte")

    def extend(self, code, value):
        width = self.widths[code]
        if len(value) < width:
            pad = value[0] if value[0] in "xz" else "0"
            value = pad * (width - len(value)) + value
        return value

    def blocks(self):
        """Yield (time, [(code, value)]) for every time step, values in full width."""
        time = 0
        changes = []
        for line in self.body:
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                if not line[1:].isdigit():
                    raise self.error(f"bad time '{line}'")
                new_time = int(line[1:])
                if new_time < time:
                    raise self.error("time runs backwards")
                if changes or new_time != time:
                    yield time, changes
                time = new_time
                changes = []
                self.end_time = time
            elif head in SCALAR_VALUES:
                code = line[1:]
                if code not in self.widths:
                    raise self.error(f"unknown code '{code}'")
                changes.append((code, head.lower()))
            elif head in "bB":
                parts = line.split()
                if len(parts) != 2 or parts[1] not in self.widths:
                    raise self.error(f"bad vector change '{line}'")
                bits = parts[0][1:].lower()
                if not bits or len(bits) > self.widths[parts[1]] or bits.strip("01xz"):
                    raise self.error(f"bad vector value '{line}'")
                changes.append((parts[1], self.extend(parts[1], bits)))
            elif head in "rR":
                parts = line.split()
                if len(parts) != 2 or parts[1] not in self.widths:
                    raise self.error(f"bad real change '{line}'")
                changes.append((parts[1], parts[0][1:]))
            elif head == "$":
                if line.split()[0] not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end", "$comment"):
                    raise self.error(f"unexpected '{line}'")
            else:
                raise self.error(f"line not understood: '{line}'")
        if self.end_time is None:
            raise self.error("no time steps")
        yield time, changes


class Difference:
    __slots__ = ("since", "first", "until", "count", "ticks", "bits")

    def __init__(self):
        self.since = None
        self.first = None
        self.until = None
        self.count = 0
        self.ticks = 0
        self.bits = set()


def differing_bits(left, right):
    width = len(left)
    return {width - 1 - i for i in range(width) if left[i] != right[i]}


def compare(reference, mutated, scope, since):
    """Walk both runs in step and record where each signal of the scope differs."""
    prefix = scope + "."
    by_name_mutated = {}
    for code, names in mutated.names.items():
        for name in names:
            by_name_mutated[name] = code
    pairs = {}
    missing = []
    for code, names in reference.names.items():
        for name in names:
            if not name.startswith(prefix):
                continue
            other = by_name_mutated.get(name)
            if other is None:
                missing.append(name)
                continue
            if reference.widths[code] != mutated.widths[other]:
                raise VcdError(f"{name} is {reference.widths[code]} bits wide in one run and {mutated.widths[other]} in the other")
            pairs.setdefault((code, other), []).append(name)
    if not pairs:
        raise VcdError(f"no signal under {scope} in both runs")
    reference_pairs = {}
    mutated_pairs = {}
    for pair in pairs:
        reference_pairs.setdefault(pair[0], []).append(pair)
        mutated_pairs.setdefault(pair[1], []).append(pair)

    reference_values = {}
    mutated_values = {}
    differences = {}
    reference_digests = Digests(since)
    reference_blocks = reference.blocks()
    mutated_blocks = mutated.blocks()
    next_reference = next(reference_blocks, None)
    next_mutated = next(mutated_blocks, None)
    time = 0
    while next_reference is not None and next_mutated is not None:
        time = min(next_reference[0], next_mutated[0])
        touched = set()
        if next_reference[0] == time:
            reference_digests.update(time, next_reference[1])
            for code, value in next_reference[1]:
                reference_values[code] = value
                touched.update(reference_pairs.get(code, ()))
            next_reference = next(reference_blocks, None)
        if next_mutated[0] == time:
            for code, value in next_mutated[1]:
                mutated_values[code] = value
                touched.update(mutated_pairs.get(code, ()))
            next_mutated = next(mutated_blocks, None)
        for pair in touched:
            left = reference_values.get(pair[0])
            right = mutated_values.get(pair[1])
            state = differences.get(pair)
            if left == right:
                if state is not None and state.since is not None:
                    state.ticks += time - state.since
                    state.until = time
                    state.since = None
                continue
            if state is None:
                state = differences[pair] = Difference()
            if state.since is None:
                state.since = time
                state.count += 1
                if state.first is None:
                    state.first = time
            if left is not None and right is not None and len(left) == len(right):
                state.bits |= differing_bits(left, right)
    # the shorter run sets the end of the comparison
    if next_reference is not None:
        for time, changes in [next_reference, *reference_blocks]:
            reference_digests.update(time, changes)
    for _ in mutated_blocks:
        pass
    end = min(reference.end_time, mutated.end_time)
    for state in differences.values():
        if state.since is not None:
            state.ticks += end - state.since
            state.until = end
    return pairs, differences, missing, reference_digests.finish()


class Digests:
    """One number for each signal's waveform over the whole run, and one from the time 'since' on."""

    def __init__(self, since, wanted=None):
        self.since = since
        self.wanted = wanted
        self.whole = {}
        self.late = None
        self.changes = {}
        self.values = {}

    def update(self, time, changes):
        if self.late is None and time >= self.since:
            self.late = {code: hash((value,)) for code, value in self.values.items()}
        for code, value in changes:
            if self.wanted is not None and code not in self.wanted:
                continue
            self.whole[code] = hash((self.whole.get(code), time, value))
            self.changes[code] = self.changes.get(code, 0) + 1
            if self.late is None:
                self.values[code] = value
            else:
                self.late[code] = hash((self.late.get(code), time, value))

    def finish(self):
        if self.late is None:
            self.late = {code: hash((value,)) for code, value in self.values.items()}
        return self


def waveform_digests(vcd, since, wanted=None):
    digests = Digests(since, wanted)
    for time, changes in vcd.blocks():
        digests.update(time, changes)
    return digests.finish()


def model_registers(path):
    """Names that the model assigns with '<=', so registers."""
    try:
        with open(path, encoding="utf-8", errors="replace") as file:
            text = file.read()
    except OSError as error:
        raise VcdError(f"{path} can't be read: {error}")
    names = set()
    statement = r"^\s*(?:else\s+|if\s*\(.*?\)\s*)?([\\\w.$]+)\s*(?:\[[^\]]*\]\s*)?<="
    for match in re.finditer(statement, text, re.M):
        names.add(match.group(1).lstrip("\\"))
    if not names:
        raise VcdError(f"no registers found in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="waveform of the unmutated run")
    parser.add_argument("mutated", help="waveform of the mutated run")
    parser.add_argument("--scope", default="bmr_tb.dut", help="compare the signals under this scope")
    parser.add_argument("--ports", required=True, help="comma-separated port names of the design under the scope")
    parser.add_argument("--names", help="waveform of the unmutated RTL, to name the netlist's signals")
    parser.add_argument("--model", help="the model's Verilog, to mark registers")
    parser.add_argument("--limit", type=int, default=60, help="differing signals listed")
    args = parser.parse_args()

    try:
        reference = Vcd(args.reference)
        mutated = Vcd(args.mutated)
        if reference.ns_per_tick != mutated.ns_per_tick:
            raise VcdError("the two runs have different timescales")
        registers = model_registers(args.model) if args.model else set()
        ports = [port for port in args.ports.split(",") if port]
        if not ports:
            raise VcdError("no ports given")
        # names found over the second half as well, since unreset registers start apart in RTL and netlist
        since = reference.last_time() // 2
        pairs, differences, missing, reference_digests = compare(reference, mutated, args.scope, since)
        present = {name for names in pairs.values() for name in names}
        absent = [port for port in ports if f"{args.scope}.{port}" not in present]
        if absent:
            raise VcdError(f"ports not in both waveforms: {', '.join(absent)}")
        whole_names = {}
        late_names = {}
        if args.names:
            names = Vcd(args.names)
            if names.ns_per_tick != reference.ns_per_tick:
                raise VcdError(f"{args.names} has another timescale")
            digests = waveform_digests(names, since)
            for code, width in names.widths.items():
                for name in names.names[code]:
                    if name.startswith(args.scope + "."):
                        local = name[len(args.scope) + 1:]
                        whole_names.setdefault((width, digests.whole.get(code)), []).append(local)
                        late_names.setdefault((width, digests.late.get(code)), []).append(local)
    except (VcdError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL vcd compare: {error}")
        return 2

    tick = reference.ns_per_tick
    print(f"unmutated {args.reference}: {len(reference.widths)} signals, ends at {reference.end_time * tick:.3f} ns")
    print(f"mutated   {args.mutated}: {len(mutated.widths)} signals, ends at {mutated.end_time * tick:.3f} ns")
    if missing:
        print(f"only in the unmutated run: {len(missing)} signals, such as {', '.join(missing[:3])}")
    if reference.end_time != mutated.end_time:
        print(f"the runs end at different times, compared up to {min(reference.end_time, mutated.end_time) * tick:.3f} ns")

    rows = []
    port_rows = []
    for pair, state in differences.items():
        if state.count == 0:
            continue
        local = sorted(name[len(args.scope) + 1:] for name in pairs[pair])
        width = reference.widths[pair[0]]
        constant = reference_digests.changes.get(pair[0], 0) <= 1
        equal = whole_names.get((width, reference_digests.whole.get(pair[0])))
        late = not equal
        if late:
            equal = late_names.get((width, reference_digests.late.get(pair[0])), [])
        row = (state.first, local, width, state, constant, late,
               sorted(equal, key=lambda name: (name.count("."), len(name), name)))
        rows.append(row)
        if any(name in ports for name in local):
            port_rows.append(row)
    rows.sort(key=lambda row: (row[0], row[1]))

    differing_registers = sum(1 for row in rows if any(name in registers for name in row[1]))
    print(f"{len(rows)} of {len(pairs)} signals differ" + (f", {differing_registers} of them registers" if args.model else ""))
    if rows:
        print(f"{'first ns':>12} {'until ns':>12} {'times':>6} {'ns differing':>13} {'kind':>4}  signal (bits) [RTL signals with the unmutated waveform]")
    for first, local, width, state, constant, late, equal in rows[:args.limit]:
        bits = sorted(state.bits)
        shown = ",".join(str(bit) for bit in bits[:8]) + (",..." if len(bits) > 8 else "")
        text = " = ".join(local)
        if width > 1:
            text += f" [{width - 1}:0] (bits {shown})"
        if constant:
            text += " [constant in the unmutated run]"
        elif args.names and equal:
            listed = ", ".join(equal[:3]) + (f" and {len(equal) - 3} more" if len(equal) > 3 else "")
            text += f" [{'second half: ' if late else ''}{listed}]"
        elif args.names:
            text += " [none]"
        kind = "reg" if any(name in registers for name in local) else "port" if any(name in ports for name in local) else "net"
        print(f"{first * tick:12.3f} {state.until * tick:12.3f} {state.count:6d} {state.ticks * tick:13.3f} {kind:>4}  {text}")
    if len(rows) > args.limit:
        print(f"... and {len(rows) - args.limit} more")

    if port_rows:
        names = sorted({name for row in port_rows for name in row[1] if name in ports})
        print(f"VERDICT: a port differs: {', '.join(names)}, first at {min(row[0] for row in port_rows) * tick:.3f} ns")
        return 1
    if reference.end_time != mutated.end_time:
        print("VERDICT: no port differs up to the earlier end, but the runs end at different times")
        return 1
    print(f"VERDICT: no port differs ({len(ports)} ports compared to {reference.end_time * tick:.3f} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
