#!/usr/bin/env python3
"""Compares the slack of every endpoint of a change with its base."""
import argparse
import re
import sys

LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


class SlackError(Exception):
    pass


def slacks(path):
    table = {}
    groups = 0
    with open(path) as handle:
        for line in handle:
            line = line.rstrip()
            if line.startswith(("max_delay/setup group", "min_delay/hold group")):
                groups += 1
                continue
            # the timer's own messages can land in the report
            if not line or line.startswith(("Endpoint", "-----", " ", "[INFO ", "[WARNING ")) or "Required" in line:
                continue
            match = LINE.match(line)
            if not match:
                raise SlackError(f"{path}: line can't be read: {line}")
            pin, slack = match.group(1), float(match.group(5))
            table[pin] = min(slack, table.get(pin, slack))
    if not groups or not table:
        raise SlackError(f"{path}: no endpoint read")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("NAME", "BASE", "CHANGE"),
                        help="a corner and mode, the base's endpoint file and the change's")
    parser.add_argument("--min-slack", nargs=2, action="append", default=[], metavar=("NAME", "NS"),
                        help="the least worst slack that the change may leave in that pair")
    parser.add_argument("--near-ns", type=float, default=1.0, help="endpoints of the base under this slack are also reported apart")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    bounds = {name: float(value) for name, value in arguments.min_slack}
    failed = False
    lines = []
    try:
        for name, base_path, change_path in arguments.pair:
            base, change = slacks(base_path), slacks(change_path)
            lost = [(base[pin] - change[pin], pin) for pin in base if pin in change]
            missing = [pin for pin in base if pin not in change]
            new = sorted(pin for pin in change if pin not in base)
            loss, worst_pin = max(lost)
            near = [item for item in lost if base[item[1]] < arguments.near_ns]
            near_loss, near_pin = max(near) if near else (0.0, "none")
            worst = min(change.values())
            worst_at = min(change, key=change.get)
            lines.append(f"{name}: {len(base)} endpoints of the base, {len(new)} new; worst slack {worst:+.3f} ns at {worst_at} "
                         f"(base {min(base.values()):+.3f}); largest loss {loss:+.3f} ns at {worst_pin} "
                         f"({base[worst_pin]:+.3f} -> {change[worst_pin]:+.3f}); among those under {arguments.near_ns:.1f} ns "
                         f"in the base, {near_loss:+.3f} ns at {near_pin}")
            for pin in new:
                lines.append(f"  new endpoint {pin}: {change[pin]:+.3f} ns")
            if missing:
                failed = True
                lines.append(f"  FAIL: {len(missing)} endpoints of the base are not timed in the change, first {missing[0]}")
            if name in bounds and worst < bounds[name]:
                failed = True
                lines.append(f"  FAIL: worst slack {worst:+.3f} ns is below {bounds[name]:+.3f} ns")
        for name in bounds:
            if name not in {pair[0] for pair in arguments.pair}:
                raise SlackError(f"a bound is given for {name}, which no pair names")
    except (SlackError, OSError, ValueError) as error:
        print(f"ENDPOINT SLACK FAIL: {error}")
        return 1
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("ENDPOINT SLACK FAIL" if failed else "ENDPOINT SLACK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
