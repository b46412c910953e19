#!/usr/bin/env python3
"""Count the loads of slot 2's current odd word while the mutated read register differs."""

import argparse
import sys

from vcd_compare import Vcd, VcdError, waveform_digests

SCOPE = "bmr_tb.dut."
REGISTER = "u_slot_mem.u_slot2_cur_odd.dout"
MEMORY_CLOCK = "u_slot_mem.clk"
ENGINE_CLOCK = "u_mbist.engine_clk"

# client register, its load enable and the slot it reads
CLIENTS = [
    ("corr_cur_rdata", "u_slot_mem.corr_cur_pending", "u_slot_mem.corr_slot"),
    ("hist_cur_rdata", "u_slot_mem.hist_cur_pending", "u_slot_mem.hist_slot"),
    ("out_cur_rdata", "u_slot_mem.out_cur_pending", "u_slot_mem.out_slot"),
]
BIST_CHECK = "u_mbist.check_a"


def rtl_codes(rtl, wanted):
    codes = {}
    for code, names in rtl.names.items():
        for name in names:
            if name.startswith(SCOPE) and name[len(SCOPE):] in wanted:
                codes[name[len(SCOPE):]] = code
    absent = sorted(set(wanted) - set(codes))
    if absent:
        raise VcdError(f"{rtl.path} lacks {', '.join(absent)}")
    return codes


def netlist_codes(rtl_path, reference_path, wanted, optional=()):
    """Find the netlist signal that has each RTL signal's waveform in the unmutated run."""
    rtl = Vcd(rtl_path)
    codes = rtl_codes(rtl, list(wanted) + list(optional))
    since = rtl.last_time() // 2
    rtl_digests = waveform_digests(rtl, since, set(codes.values()))
    reference = Vcd(reference_path)
    reference_digests = waveform_digests(reference, since)
    found = {}
    for name, code in codes.items():
        for kind in ("whole", "late"):
            digest = getattr(rtl_digests, kind).get(code)
            matches = [other for other, width in reference.widths.items()
                       if width == rtl.widths[code] and getattr(reference_digests, kind).get(other) == digest]
            if matches:
                found[name] = sorted(matches)
                break
        else:
            if name not in optional:
                raise VcdError(f"no netlist signal has the waveform of {name}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="waveform of the unmutated RTL")
    parser.add_argument("reference", help="waveform of the unmutated netlist")
    parser.add_argument("mutated", help="waveform of the mutated netlist")
    parser.add_argument("--register", required=True, help=f"netlist name of {REGISTER}")
    args = parser.parse_args()

    wanted = [MEMORY_CLOCK, ENGINE_CLOCK, BIST_CHECK]
    for _, enable, slot in CLIENTS:
        wanted += [enable, slot]
    try:
        found = netlist_codes(args.rtl, args.reference, wanted, [REGISTER])
        reference = Vcd(args.reference)
        mutated = Vcd(args.mutated)
        register = [other for other, names in reference.names.items() if f"{SCOPE}{args.register}" in names]
        if len(register) != 1 or reference.widths[register[0]] != 32:
            raise VcdError(f"no 32-bit {args.register} in {args.reference}")
        confirmed = register[0] in found.get(REGISTER, [])
        found[REGISTER] = register

        # the same signals in the mutated run, by name
        mutated_code = {}
        for signal_code, names in mutated.names.items():
            for name in names:
                mutated_code[name] = signal_code
        code = {}
        for name, matches in found.items():
            chosen = None
            for match in matches:
                for signal in reference.names[match]:
                    if signal in mutated_code and mutated.widths[mutated_code[signal]] == reference.widths[match]:
                        chosen = (match, mutated_code[signal])
                        break
                if chosen:
                    break
            if chosen is None:
                raise VcdError(f"the netlist signal of {name} is not in {args.mutated}")
            code[name] = chosen

        loads = {client: 0 for client, _, _ in CLIENTS}
        loads["mbist"] = 0
        differing_loads = dict.fromkeys(loads, 0)
        memory_edges = 0
        differing_edges = 0
        first_differing_load = None
        reference_values = {}
        mutated_values = {}
        reference_blocks = reference.blocks()
        mutated_blocks = mutated.blocks()
        next_reference = next(reference_blocks, None)
        next_mutated = next(mutated_blocks, None)
        while next_reference is not None and next_mutated is not None:
            time = min(next_reference[0], next_mutated[0])
            changed = dict(next_mutated[1]) if next_mutated[0] == time else {}
            differs = reference_values.get(code[REGISTER][0]) != mutated_values.get(code[REGISTER][1])
            if changed.get(code[MEMORY_CLOCK][1]) == "1" and mutated_values.get(code[MEMORY_CLOCK][1]) == "0":
                memory_edges += 1
                differing_edges += differs
                for client, enable, slot in CLIENTS:
                    if mutated_values[code[enable][1]][0] == "1" and mutated_values[code[slot][1]] == "10":
                        loads[client] += 1
                        if differs:
                            differing_loads[client] += 1
                            first_differing_load = first_differing_load or time
            if changed.get(code[ENGINE_CLOCK][1]) == "1" and mutated_values.get(code[ENGINE_CLOCK][1]) == "0":
                if mutated_values[code[BIST_CHECK][1]][0] == "1":
                    loads["mbist"] += 1
                    if differs:
                        differing_loads["mbist"] += 1
                        first_differing_load = first_differing_load or time
            if next_mutated[0] == time:
                mutated_values.update(changed)
                next_mutated = next(mutated_blocks, None)
            if next_reference[0] == time:
                reference_values.update(next_reference[1])
                next_reference = next(reference_blocks, None)
    except (VcdError, KeyError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL slot 2 probe: {error}")
        return 2

    tick = mutated.ns_per_tick
    print(f"{args.register} has the waveform of {REGISTER} in the unmutated run: {'yes' if confirmed else 'no'}")
    print(f"memory clock edges {memory_edges}, with {REGISTER} differing at {differing_edges}")
    for client in loads:
        print(f"loads of slot 2's current odd word into {client}: {loads[client]}, while it differs: {differing_loads[client]}")
    total = sum(differing_loads.values())
    if total:
        print(f"PROBE: {total} loads while the register differs, first at {first_differing_load * tick:.3f} ns")
        return 1
    print(f"PROBE: no client loads the register while it differs ({sum(loads.values())} loads)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
