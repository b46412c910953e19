#!/usr/bin/env python3
"""Maps a change list onto the spare cells of a routed netlist."""
import argparse
import csv
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SPARE_CELLS = {"nand2_1", "nor2_1", "inv_1", "inv_4", "a21oi_1", "o21ai_1", "mux2_1", "xor2_1",
               "buf_2", "buf_8", "slgcp_1", "sdfrbp_1"}
FLOP_INPUTS = {"D"}


class MapError(Exception):
    pass


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[name.strip()] = (master, pins)
    if not cells:
        raise MapError(f"{path}: no cell read")
    nets = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            nets[net].append((name, pin))
    return cells, nets


def read_positions(path):
    positions = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if inside and words and words[0] == "-":
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                if match:
                    positions[words[1].replace("\\", "")] = (int(match.group(1)) / 1000, int(match.group(2)) / 1000)
    if not positions:
        raise MapError(f"{path}: no placed component read")
    return positions


def read_changes(path):
    gates, loads, registers = [], [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "load":
            if len(words) != 4:
                raise MapError(f"{where}: load takes INSTANCE PIN NET")
            loads.append((words[1], words[2], words[3], where))
        elif words[0] == "register":
            if len(words) != 3:
                raise MapError(f"{where}: register takes INSTANCE REGISTER")
            registers.append((words[1], words[2], where))
        else:
            if len(words) < 3 or any("=" not in word for word in words[2:]):
                raise MapError(f"{where}: a spare line is NAME CLUSTER PIN=NET ...")
            gates.append((f"{words[1]}_{words[0]}", dict(word.split("=", 1) for word in words[2:]), where))
    return gates, loads, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the base")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base, for the positions")
    parser.add_argument("--spares", required=True, help="spare list of the base")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--reach-um", type=float, default=300.0,
                        help="longest new connection from a spare to a pin of the net that it joins")
    parser.add_argument("--tcl", required=True, help="connection changes for the router session")
    parser.add_argument("--register-map", required=True)
    parser.add_argument("--spares-out", required=True, help="spare list with the spares used marked")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        cells, nets = read_netlist(arguments.netlist)
        positions = read_positions(arguments.def_file)
        spares = list(csv.DictReader(open(arguments.spares)))
        if not spares or "instance" not in spares[0]:
            raise MapError(f"{arguments.spares}: no spare read")
        spare_names = {row["instance"] for row in spares}
        gates, loads, registers = read_changes(arguments.changes)
        if not gates:
            raise MapError(f"{arguments.changes}: no spare used")

        report = []
        new_nets = set()
        drivers = {}
        used = set()
        tcl = []
        for spare, pins, where in gates:
            if spare not in spare_names or spare not in cells:
                raise MapError(f"{where}: {spare} is not a spare of the base")
            if spare in used:
                raise MapError(f"{where}: {spare} is used twice")
            used.add(spare)
            master, old_pins = cells[spare]
            for pin, net in pins.items():
                if pin not in old_pins and pin not in OUTPUT_PINS:
                    raise MapError(f"{where}: {master} has no input {pin}")
                if pin in OUTPUT_PINS:
                    if pin in old_pins and not (net in old_pins.values() and pin == "Q"):
                        raise MapError(f"{where}: output {spare}/{pin} is already on {old_pins[pin]}")
                    if not net.startswith("eco_"):
                        raise MapError(f"{where}: a spare output drives a new net, not {net}")
                    if net in drivers:
                        raise MapError(f"{where}: {net} has two drivers")
                    drivers[net] = spare
                    new_nets.add(net)
                else:
                    old = old_pins[pin]
                    if master.startswith("sg13g2_sdf") and pin not in FLOP_INPUTS:
                        raise MapError(f"{where}: only D of a spare flop is rewired, not {pin}")
                    if not re.fullmatch(r"spare_\d+_tie\d*", old):
                        raise MapError(f"{where}: {spare}/{pin} is on {old}, not on a tie of its cluster")
                    if net.startswith("eco_"):
                        new_nets.add(net)
                    elif net not in nets:
                        raise MapError(f"{where}: no net {net} in the base netlist")
                tcl.append(f"eco_connect {{{spare}}} {pin} {{{net}}}")

        for instance, pin, net, where in loads:
            if instance not in cells:
                raise MapError(f"{where}: no instance {instance}")
            master, old_pins = cells[instance]
            if pin not in old_pins or pin in OUTPUT_PINS:
                raise MapError(f"{where}: {instance} has no input {pin}")
            if net not in drivers:
                raise MapError(f"{where}: {net} has no driver among the spares")
            report.append(f"load {instance}/{pin}: {old_pins[pin]} -> {net}")
            tcl.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")

        # every new net must be driven and read
        readers = defaultdict(int)
        for spare, pins, where in gates:
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    readers[net] += 1
        for instance, pin, net, where in loads:
            readers[net] += 1
        for net in sorted(new_nets):
            if net not in drivers:
                raise MapError(f"new net {net} has no driver")
            if not readers[net] and not net.endswith("_scan"):
                raise MapError(f"new net {net} is not read")

        # reach of each new connection from its spare
        def pins_of(net):
            found = [positions[name.replace("\\", "")] for name, _ in nets.get(net, [])
                     if name.replace("\\", "") in positions]
            found += [positions[spare] for spare, pins, _ in gates if net in pins.values()]
            return found

        longest = 0.0
        for spare, pins, where in gates:
            x, y = positions[spare]
            for pin, net in pins.items():
                others = [p for p in pins_of(net) if p != (x, y)]
                if not others:
                    continue
                reach = min(abs(px - x) + abs(py - y) for px, py in others)
                longest = max(longest, reach)
                report.append(f"{spare}/{pin} {net}: {reach:.1f} um")
                if reach > arguments.reach_um:
                    raise MapError(f"{where}: {spare}/{pin} is {reach:.1f} um from net {net}, "
                                   f"beyond {arguments.reach_um:.0f} um, where a spare buffer must go")

        # registers: a used spare flop stands for an RTL register; the rest no output sees
        register_of = {}
        for instance, register, where in registers:
            if instance not in used or not cells[instance][0].startswith("sg13g2_sdf"):
                raise MapError(f"{where}: {instance} is not a spare flop that the change uses")
            register_of[instance] = register
        for spare in used:
            if cells[spare][0].startswith("sg13g2_sdf") and spare not in register_of:
                raise MapError(f"spare flop {spare} is used with no register named")
        with open(arguments.register_map, "w") as handle:
            handle.write("# register map of the ECO, written by scripts/eco_map.py\n")
            for instance, register in sorted(register_of.items()):
                handle.write(f"{instance} {register}\n")
            for row in spares:
                if row["cell"].startswith("sg13g2_sdf") and row["instance"] not in used:
                    handle.write(f"{row['instance']} unobservable\n")

        remaining = defaultdict(int)
        with open(arguments.spares_out, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(list(spares[0].keys()) + ["used"])
            for row in spares:
                state = "yes" if row["instance"] in used else "no"
                writer.writerow(list(row.values()) + [state])
                if state == "no" and "tie" not in row["cell"]:
                    remaining[row["cluster"]] += 1

        with open(arguments.tcl, "w") as handle:
            handle.write("# connection changes of the ECO, written by scripts/eco_map.py\n")
            for net in sorted(new_nets):
                handle.write(f"eco_net {{{net}}}\n")
            handle.write("\n".join(tcl) + "\n")

        clusters = sorted({spare.rsplit("_", 3)[0] if False else "_".join(spare.split("_")[:2]) for spare in used})
        with open(arguments.report, "w") as handle:
            handle.write(f"spares used: {len(used)} in clusters {' '.join(clusters)}\n")
            handle.write(f"new nets: {len(new_nets)}\n")
            handle.write(f"longest new connection: {longest:.1f} um\n")
            for cluster in clusters:
                handle.write(f"spares left in {cluster}: {remaining[cluster]}\n")
            handle.write("\n".join(report) + "\n")
        print(f"ECO MAP PASS: {len(used)} spares, {len(new_nets)} new nets, longest new connection {longest:.1f} um")
    except (MapError, OSError, KeyError) as error:
        print(f"ECO MAP FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
