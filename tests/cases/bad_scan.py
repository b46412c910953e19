#!/usr/bin/env python3
import re
import sys

FIRST = r"\u_egress.beat[1]$_DFFE_PP0P_"
SECOND = r"\u_lag_array.acc_ctrl[0][2]$_DFF_PP0_"

if len(sys.argv) != 4 or sys.argv[1] not in ("tie", "swap"):
    sys.exit("usage: bad_scan.py tie|swap GOOD BAD")
mode, good, bad = sys.argv[1:]
with open(good) as handle:
    text = handle.read()


def scan_input(name):
    pattern = re.compile(r"(sg13g2_sdf\w+\s+" + re.escape(name) + r"\s*\([^;]*?\.SCD\()([^)]*)(\))")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"bad_scan.py: {len(matches)} scan flops named {name} in {good}")
    return matches[0]


first = scan_input(FIRST)
if mode == "tie":
    # scan input of one flop tied low, so its chain is cut there
    text = text[:first.start(2)] + "1'b0" + text[first.end(2):]
else:
    # scan inputs of two flops on different chains exchanged
    second = scan_input(SECOND)
    edits = sorted([(first, second.group(2)), (second, first.group(2))], key=lambda edit: edit[0].start(2), reverse=True)
    for match, net in edits:
        text = text[:match.start(2)] + net + text[match.end(2):]

with open(bad, "w") as handle:
    handle.write(text)
