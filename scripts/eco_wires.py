#!/usr/bin/env python3
"""Where the wires of an ECO run: the nets that changed against the base,
and how much of their wire lies in the lane band and the read-register
strips."""
import argparse
import re
import sys

STRIP_UM = 30.0
# A new wire may enter a region only on a short hop to a pin that lies in it
# or at its edge, such as the TAP's registers in the gap between the current
# macros.
HOP_UM = 30.0
MACRO_SIZES = {"RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78), "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97)}


class WireError(Exception):
    pass


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                words = text.split()
                match = re.search(r"\( (-?\d+) (-?\d+) \)", text)
                if match:
                    components[words[1]] = (words[2], int(match.group(1)), int(match.group(2)))
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1]
                    nets[current] = [text]
                elif current:
                    nets[current].append(text)
    if not units or not components or not nets:
        raise WireError(f"{path}: units, components or nets missing")
    return units, components, nets


def segments(lines, units):
    found = []
    for text in lines:
        for match in re.finditer(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)", text):
            layer = match.group(1)
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", match.group(2))
            x = y = None
            path = []
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                path.append((x / units, y / units))
            for start, end in zip(path, path[1:]):
                found.append((layer, start, end))
    return found


def pins_of(lines):
    text = " ".join(lines)
    head = text.split("+ ROUTED")[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


def inside_length(start, end, box):
    (x0, y0), (x1, y1) = start, end
    bx0, by0, bx1, by1 = box
    if y0 == y1:
        if not by0 <= y0 <= by1:
            return 0.0
        return max(0.0, min(max(x0, x1), bx1) - max(min(x0, x1), bx0))
    if x0 == x1:
        if not bx0 <= x0 <= bx1:
            return 0.0
        return max(0.0, min(max(y0, y1), by1) - max(min(y0, y1), by0))
    raise WireError(f"a segment from {start} to {end} is not upright")


def regions(units, components):
    macros = {name: (master, x / units, y / units) for name, (master, x, y) in components.items() if master in MACRO_SIZES}
    def box(name):
        master, x, y = macros[name]
        width, height = MACRO_SIZES[master]
        return x, y, x + width, y + height
    ref = [box(name) for name in macros if "_ref_" in name]
    cur = [box(name) for name in macros if "_cur_" in name]
    hist0 = [box(name) for name in macros if "u_hist0_" in name]
    hist1 = [box(name) for name in macros if "u_hist1_" in name]
    if not (ref and cur and hist0 and hist1):
        raise WireError("the slot and histogram macros were not all found")
    bottom = max(b[3] for b in ref)
    top = min(b[1] for b in cur)
    lanes = [(x / units, y / units) for name, (master, x, y) in components.items()
             if name.startswith("u_lag_array.g_lane") and bottom <= y / units <= top]
    if not lanes:
        raise WireError("no lane cell lies between the slot rows")
    found = {"lane band": (min(x for x, _ in lanes), bottom, max(x for x, _ in lanes), top)}
    for index, b in enumerate(ref):
        found[f"strip above reference macro {index}"] = (b[0], b[3], b[2], b[3] + STRIP_UM)
    for index, b in enumerate(cur):
        found[f"strip below current macro {index}"] = (b[0], b[1] - STRIP_UM, b[2], b[1])
    for index, b in enumerate(hist0):
        found[f"strip above histogram macro {index}"] = (b[0], b[3], b[2], b[3] + STRIP_UM)
    for index, b in enumerate(hist1):
        found[f"strip below histogram macro {index + len(hist0)}"] = (b[0], b[1] - STRIP_UM, b[2], b[1])
    return found


def distance_from(point, box):
    x, y = point
    bx0, by0, bx1, by1 = box
    return max(bx0 - x, 0.0, x - bx1) + max(by0 - y, 0.0, y - by1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the ECO")
    parser.add_argument("--touched", required=True, help="nets whose pins the ECO changed, one a line")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        touched = {line.strip() for line in open(arguments.touched) if line.strip()}
        if not touched:
            raise WireError(f"{arguments.touched}: no net")
        _, _, base_nets = read_def(arguments.base)
        units, components, nets = read_def(arguments.def_file)
        boxes = regions(units, components)
        changed = sorted(name for name in nets if base_nets.get(name) != nets[name])
        removed = sorted(name for name in base_nets if name not in nets)
        if removed:
            raise WireError(f"{len(removed)} nets of the base are gone, first {removed[0]}")
        lines = [f"nets changed: {len(changed)}, of which {len(set(changed) & touched)} had pins changed"]
        failed = False
        for name in changed:
            if name.replace("\\", "") not in touched and name not in touched:
                lines.append(f"  held net changed by the router: {name}")
        total = 0.0
        for name in changed:
            wires = segments(nets[name], units)
            length = sum(abs(e[0] - s[0]) + abs(e[1] - s[1]) for _, s, e in wires)
            total += length
            for region, box in boxes.items():
                inside = sum(inside_length(s, e, box) for _, s, e in wires)
                if inside == 0:
                    continue
                near = False
                for instance, _ in pins_of(nets[name]):
                    if instance in components:
                        _, x, y = components[instance]
                        near |= distance_from((x / units, y / units), box) <= HOP_UM
                verdict = "ok" if near and inside <= HOP_UM else "FAIL"
                failed |= verdict == "FAIL"
                lines.append(f"  {name}: {inside:.1f} um in the {region}, "
                             f"{'a pin within' if near else 'no pin within'} {HOP_UM:.0f} um: {verdict}")
        lines.append(f"wire of the changed nets: {total:.1f} um")
    except (WireError, OSError) as error:
        print(f"ECO WIRES FAIL: {error}")
        return 1
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("ECO WIRES FAIL" if failed else "ECO WIRES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
