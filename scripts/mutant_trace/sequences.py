#!/usr/bin/env python3
"""Count the input sequences of the mutant issue in a waveform of the unmutated RTL."""

import argparse
import sys

from vcd_compare import Vcd, VcdError

DUT = "bmr_tb.dut."
SINGLE_PORT = [f"u_slot_mem.u_slot{slot}_{stream}_{half}" for slot in range(3)
               for stream in ("cur", "ref") for half in ("even", "odd")]
TWO_PORT = [f"u_phase_hist.u_hist{table}_{half}" for table in range(2) for half in ("even", "odd")]
UNRESET = ["u_phase_hist.target", "u_phase_hist.u_hist1_odd.b_read_pending"]
CORE_RESET = "u_phase_hist.rst_n"


def ports_of(wrapper):
    if wrapper in SINGLE_PORT:
        return [""]
    return ["a_", "b_"]


def wanted_names():
    names = ["clk", "out_tvalid", "out_tready", CORE_RESET] + UNRESET
    names += [f"u_slot_ctrl.slot_state[{slot}]" for slot in range(3)]
    for wrapper in SINGLE_PORT + TWO_PORT:
        names.append(f"{wrapper}.clk")
        for port in ports_of(wrapper):
            for pin in ("men", "wen", "ren", "addr", "bist_en", "bist_men", "bist_wen", "bist_ren", "bist_addr"):
                names.append(f"{wrapper}.{port}{pin}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", help="waveform of an unmutated RTL run")
    args = parser.parse_args()

    try:
        vcd = Vcd(args.vcd)
        code = {}
        for signal, names in vcd.names.items():
            for name in names:
                if name.startswith(DUT):
                    code[name[len(DUT):]] = signal
        absent = [name for name in wanted_names() if name not in code]
        if absent:
            raise VcdError(f"{args.vcd} lacks {', '.join(absent[:5])}")

        counts = {"three held": 0, "back-pressure": 0, "core resets": 0}
        counts.update({f"reset with {name} high": 0 for name in UNRESET})
        read_after_write = {wrapper: 0 for wrapper in SINGLE_PORT + TWO_PORT}
        first = {}
        times = {}
        last_write = {wrapper: (None, []) for wrapper in read_after_write}
        values = {}
        cycle = 0

        def value(name):
            return values.get(code[name], "x")

        def count(key, time):
            counts[key] = counts.get(key, 0) + 1
            first.setdefault(key, time)
            times.setdefault(key, []).append(time)

        clock_users = {}
        for wrapper in read_after_write:
            clock_users.setdefault(code[f"{wrapper}.clk"], []).append(wrapper)

        for time, changes in vcd.blocks():
            new = dict(changes)
            if new.get(code["clk"]) == "1" and value("clk") == "0":
                cycle += 1
                if all(value(f"u_slot_ctrl.slot_state[{slot}]") not in ("000", "x") for slot in range(3)):
                    count("three held", time)
                if value("out_tvalid") == "1" and value("out_tready") == "0":
                    count("back-pressure", time)
            if new.get(code[CORE_RESET]) == "0" and value(CORE_RESET) == "1":
                count("core resets", time)
                for name in UNRESET:
                    if value(name) == "1":
                        count(f"reset with {name} high", time)
            for clock, wrappers in clock_users.items():
                if new.get(clock) != "1" or values.get(clock) != "0":
                    continue
                for wrapper in wrappers:
                    writes = []
                    reads = []
                    for port in ports_of(wrapper):
                        pins = f"{wrapper}.{port}"
                        prefix = pins + ("bist_" if value(f"{pins}bist_en") == "1" else "")
                        if value(f"{prefix}men") != "1":
                            continue
                        if value(f"{prefix}wen") == "1":
                            writes.append(value(f"{prefix}addr"))
                        if value(f"{prefix}ren") == "1":
                            reads.append(value(f"{prefix}addr"))
                    written_cycle, written = last_write[wrapper]
                    if written_cycle == cycle - 1 and any(address in written for address in reads if "x" not in address):
                        read_after_write[wrapper] += 1
                        first.setdefault(wrapper, time)
                    last_write[wrapper] = (cycle, writes)
            values.update(new)
    except (VcdError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL sequences: {error}")
        return 2

    tick = vcd.ns_per_tick
    for key, number in counts.items():
        if key.startswith("reset") or key == "core resets":
            listed = ", ".join(f"{time * tick:.3f}" for time in times.get(key, [])[:12])
            at = f", at {listed} ns" if listed else ""
        else:
            at = f", first at {first[key] * tick:.3f} ns" if key in first else ""
        print(f"{key}: {number}{at}")
    for wrapper, number in read_after_write.items():
        if number:
            print(f"read after a write to the same address, {wrapper}: {number}, first at {first[wrapper] * tick:.3f} ns")
    print(f"read after a write to the same address, in all: {sum(read_after_write.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
