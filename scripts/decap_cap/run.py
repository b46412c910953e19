#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CELLS = ('decap_8', 'decap_4')

# corner, supply (V), temperature (C)
CONDITIONS = [
    ('mos_tt', '1.2', '25'),
    ('mos_ss', '1.08', '125'),
]


def cell_areas(lef):
    areas = {}
    macro = None
    for line in open(lef):
        match = re.match(r'MACRO\s+sg13g2_(\S+)', line)
        if match:
            macro = match.group(1)
        match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
        if match and macro in CELLS:
            areas[macro] = float(match.group(1)) * float(match.group(2))
    return areas


def deck_for(text, corner, supply, temperature):
    for pattern, value in ((r'mos_tt', corner), (r'supply=1\.2\b', 'supply=' + supply),
                           (r'^\.temp 25$', '.temp ' + temperature)):
        text, count = re.subn(pattern, value, text, flags=re.M)
        if count != 1:
            sys.exit(f'deck: expected one match of {pattern}, found {count}')
    return text


def simulate(workdir, deck):
    path = os.path.join(workdir, 'deck.spice')
    with open(path, 'w') as handle:
        handle.write(deck)
    try:
        result = subprocess.run(['ngspice', '-b', path], cwd=workdir, capture_output=True, text=True, timeout=300,
                                env=dict(os.environ, PDK='ihp-sg13g2'))
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f'ngspice did not run: {error}')
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r'RESULT (ac|tran|op) (decap_\d) (?:fF|nA) (\S+)', line)
        if match:
            values[(match.group(1), match.group(2))] = float(match.group(3))
    if result.returncode != 0 or len(values) != 6:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f'ngspice exit {result.returncode}, {len(values)} of 6 results parsed')
    return values


def main():
    kit = os.path.join(os.environ.get('PDK_ROOT', ''), 'ihp-sg13g2')
    spiceinit = os.path.join(kit, 'libs.tech', 'ngspice', '.spiceinit')
    lef = os.path.join(kit, 'libs.ref', 'sg13g2_stdcell', 'lef', 'sg13g2_stdcell.lef')
    for path in (spiceinit, lef):
        if not os.path.isfile(path):
            sys.exit('missing ' + path)
    areas = cell_areas(lef)
    if set(areas) != set(CELLS):
        sys.exit('cell sizes not found in ' + lef)
    text = open(os.path.join(HERE, 'decap_cap.spice')).read()

    failed = False
    with tempfile.TemporaryDirectory() as workdir:
        shutil.copy(spiceinit, workdir)
        for corner, supply, temperature in CONDITIONS:
            values = simulate(workdir, deck_for(text, corner, supply, temperature))
            for cell in CELLS:
                small, ramp, leakage = values[('ac', cell)], values[('tran', cell)], values[('op', cell)]
                if not 0 < small < 1000 or abs(small - ramp) > 0.02 * small:
                    failed = True
                print(f'{corner} {supply} V {temperature} C sg13g2_{cell}: {small:.2f} fF (ac), {ramp:.2f} fF (ramp), '
                      f'{areas[cell]:.4f} um2, {small / areas[cell]:.3f} fF/um2, leakage {leakage:.3f} nA')
    if failed:
        sys.exit('ac and ramp capacitances differ by more than 2%, or are out of range')


if __name__ == '__main__':
    main()
