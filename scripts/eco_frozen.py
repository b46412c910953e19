#!/usr/bin/env python3
"""Writes the except list of the ECO's [frozen] table.

The list names every cell that the ECO removed, as its patch report gives
them, and the cells and sinks that it adds to the clock tree, by pattern. It
replaces the lines between the two marker comments of the configuration.
"""

import argparse
import re
import sys

BEGIN = '# except list, written by scripts/eco_frozen.py from the ECO report'
END = '# end of the except list'

CLOCK_ADDITIONS = [
    'eco1_clock_buffer_*',
    'clkbuf_*eco1_clock_*',
    'u_mbist.mismatch_held*',
    'u_mbist.background*',
    'u_mbist.din_odd*',
    'u_mbist.expect_odd*',
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report', help='patch.txt of the ECO run')
    parser.add_argument('config', help='sign-off configuration to rewrite')
    arguments = parser.parse_args()

    removed = []
    for line in open(arguments.report):
        words = line.split()
        if len(words) == 3 and words[0] == 'removed':
            removed.append(words[1].replace('\\', ''))
    if not removed:
        sys.exit('no removed cells in %s' % arguments.report)

    text = open(arguments.config).read()
    pattern = re.compile(re.escape(BEGIN) + r'\n.*?' + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit('no except list markers in %s' % arguments.config)
    names = sorted(set(removed)) + CLOCK_ADDITIONS
    block = BEGIN + '\nexcept = [\n' + ''.join('    "%s",\n' % name for name in names) + ']\n' + END
    text = pattern.sub(lambda match: block, text)
    open(arguments.config, 'w').write(text)
    print('%d removed cells and %d clock patterns' % (len(set(removed)), len(CLOCK_ADDITIONS)))


if __name__ == '__main__':
    main()
