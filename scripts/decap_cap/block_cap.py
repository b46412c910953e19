#!/usr/bin/env python3
import argparse
import re
import sys

STRIP_ROWS = 3
ROW_HEIGHT = 3.78
HALO_Y = 6.0


def read_liberty(path):
    caps = {}
    cell = pin = direction = capacitance = None
    depth = pin_depth = 0
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
        if match:
            cell = match.group(1)
        match = re.match(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
        if match and cell:
            pin, direction, capacitance, pin_depth = match.group(1), None, None, depth
        if pin:
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match:
                direction = match.group(1)
            match = re.match(r'capacitance\s*:\s*([\d.eE+-]+)', text)
            if match and capacitance is None:
                capacitance = float(match.group(1))
        depth += text.count('{') - text.count('}')
        if pin and depth <= pin_depth:
            if direction == 'input' and capacitance is not None:
                caps[(cell, pin)] = capacitance
            pin = None
    if not caps:
        sys.exit('no input pin capacitance in ' + path)
    return caps


def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r'MACRO\s+(\S+)', line)
            if match:
                macro = match.group(1)
            match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    places = {}
    units = None
    inside = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                cell = match.group(2)
                if cell not in sizes:
                    sys.exit(f'no LEF size for {cell}')
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                width, height = sizes[cell]
                places[match.group(1).replace('\\', '')] = (cell, x, y, width, height)
    if not places:
        sys.exit('no placed component in ' + path)
    return places


def read_spef(path):
    names = {}
    nets = {}
    net = None
    mapping = False
    for line in open(path):
        if line.startswith('*NAME_MAP'):
            mapping = True
        elif mapping and re.match(r'\*\d+ ', line):
            key, name = line.split(None, 1)
            names[key] = name.strip().replace('\\', '')
        elif line.startswith('*D_NET'):
            mapping = False
            _, key, cap = line.split()
            net = names.get(key, key)
            nets[net] = [float(cap), None, []]
        elif line.startswith('*I ') and net:
            fields = line.split()
            inst, pin = fields[1].rsplit(':', 1)
            inst = names.get(inst, inst)
            cell = fields[fields.index('*D') + 1] if '*D' in fields else None
            if fields[2] == 'O':
                nets[net][1] = inst
            else:
                nets[net][2].append((inst, pin, cell))
        elif line.startswith('*END'):
            net = None
    if not nets:
        sys.exit('no *D_NET in ' + path)
    return nets


def read_saif(path):
    toggles = {}
    duration = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'\(DURATION\s+(\d+)\)', text)
        if match:
            duration = int(match.group(1))
        match = re.match(r'\((\S+)\s+\(T0.*\(TC\s+(\d+)\)', text)
        if match:
            toggles[match.group(1).replace('\\', '')] = int(match.group(2))
    if not toggles or not duration:
        sys.exit('no toggles or no duration in ' + path)
    return toggles, duration


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--saif', required=True, help='SAIF of the full-load run, net toggles, timescale 1 ps')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--lef', required=True, nargs='+')
    parser.add_argument('--period-ps', type=float, default=6250.0)
    parser.add_argument('--busy', type=float, default=1.9, help='busy load as a multiple of full load')
    args = parser.parse_args()

    caps = read_liberty(args.liberty)
    places = read_def(args.def_file, read_lef(args.lef))
    nets = read_spef(args.spef)
    toggles, duration = read_saif(args.saif)
    cycles = duration / args.period_ps

    # bands, from the macro rows
    macros = {name: (x, y, x + width, y + height)
              for name, (cell, x, y, width, height) in places.items() if cell.startswith('RM_')}
    groups = {key: [box for name, box in macros.items() if key in name] for key in ('_ref_', '_cur_', 'u_hist0', 'u_hist1')}
    if any(len(boxes) == 0 for boxes in groups.values()):
        sys.exit('macro rows not found in the DEF')
    lane_bottom = max(box[3] for box in groups['_ref_'])
    lane_top = min(box[1] for box in groups['_cur_'])
    depth = HALO_Y + STRIP_ROWS * ROW_HEIGHT

    def region(x, y):
        if lane_bottom < y < lane_top:
            return 'lane band'
        for box in groups['u_hist0']:
            if box[0] <= x <= box[2] and box[3] < y < box[3] + depth:
                return 'histogram strips'
        for box in groups['u_hist1']:
            if box[0] <= x <= box[2] and box[1] - depth < y < box[1]:
                return 'histogram strips'
        return 'rest'

    def centre(inst):
        _, x, y, width, height = places[inst]
        return x + width / 2, y + height / 2

    # net capacitance and its toggles
    wire_total = pin_total = toggled = 0.0
    by_region = {}
    missing = 0
    for net, (wire, driver, loads) in nets.items():
        pins = sum(caps.get((cell, pin), 0.0) for _, pin, cell in loads)
        wire_total += wire
        pin_total += pins
        count = toggles.get(net)
        if count is None:
            missing += 1
            continue
        toggled += count * (wire + pins)
        if driver in places and not places[driver][0].startswith('RM_'):
            point = centre(driver)
        else:
            points = [centre(inst) for inst, _, _ in loads if inst in places]
            if not points:
                continue
            point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        where = region(*point)
        by_region[where] = by_region.get(where, 0.0) + count * (wire + pins)
    if missing > 0.01 * len(nets):
        sys.exit(f'{missing} of {len(nets)} nets not found in the SAIF')

    free = {}
    for inst, (cell, x, y, width, height) in places.items():
        if cell.startswith('sg13g2_fill') or cell.startswith('sg13g2_decap'):
            where = region(x + width / 2, y + height / 2)
            free[where] = free.get(where, 0.0) + width * height

    net_total = wire_total + pin_total
    per_cycle = toggled / cycles
    busy = args.busy * per_cycle
    quiet = net_total - busy
    print(f'net capacitance: wires {wire_total:.1f} pF, cell inputs {pin_total:.1f} pF, total {net_total:.1f} pF')
    print(f'toggled per cycle at full load: {per_cycle:.1f} pF over {cycles:.0f} cycles, '
          f'{busy:.1f} pF at {args.busy} times full load')
    print(f'quiet at {args.busy} times full load: {quiet:.1f} pF, half of it between the rails: {quiet / 2:.1f} pF')
    print(f'lane band: y {lane_bottom:.2f} to {lane_top:.2f} um; strips {depth:.2f} um beyond the histogram pin edges')
    total_free = sum(free.values())
    for where in ('lane band', 'histogram strips', 'rest'):
        print(f'{where}: toggled capacitance {by_region.get(where, 0.0) / toggled:.1%}, '
              f'free sites {free.get(where, 0.0) / 1e6:.4f} mm2 ({free.get(where, 0.0) / total_free:.1%})')
    print(f'free sites: {total_free / 1e6:.4f} mm2')


if __name__ == '__main__':
    main()
