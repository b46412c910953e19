#!/usr/bin/env python3
"""Renames the spare flops of an ECO's netlist after the RTL registers that
they stand for, from the register map that the mapping script writes, so
that an equivalence check pairs them by name. Spares that the map declares
unobservable keep their names and are listed."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("register_map")
    parser.add_argument("output")
    parser.add_argument("--golden", help="netlist whose register instance names the spares take")
    parser.add_argument("--unobservable", help="file for the names of the unobservable spares")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    golden = open(arguments.golden).read() if arguments.golden else None
    renamed, unobservable = [], []
    for number, line in enumerate(open(arguments.register_map), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            print(f"REGISTER MAP FAIL: {arguments.register_map}:{number} can't be read")
            return 1
        instance, register = words
        pattern = re.compile(r"^(\s*sg13g2_\w+\s+)" + re.escape(instance) + r"(\s*\()", re.M)
        if len(pattern.findall(text)) != 1:
            print(f"REGISTER MAP FAIL: {instance} is not one instance of {arguments.netlist}")
            return 1
        if register == "unobservable":
            unobservable.append(instance)
            continue
        name = "\\" + register
        if golden is not None:
            found = sorted(set(re.findall(r"^\s*sg13g2_\w+\s+(\\" + re.escape(register) + r"(?:\$\S*)?)\s", golden, re.M)))
            if len(found) != 1:
                print(f"REGISTER MAP FAIL: the golden netlist has {len(found)} registers named {register}")
                return 1
            name = found[0]
        text = pattern.sub(lambda match: match.group(1) + name + " " + match.group(2), text)
        renamed.append(f"{instance} -> {name}")
    if not renamed:
        print(f"REGISTER MAP FAIL: {arguments.register_map} maps no register")
        return 1
    open(arguments.output, "w").write(text)
    if arguments.unobservable:
        open(arguments.unobservable, "w").write("\n".join(unobservable) + "\n")
    for line in renamed:
        print(f"register map: {line}")
    print(f"register map: {len(unobservable)} spare flops unobservable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
