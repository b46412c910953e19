#!/usr/bin/env bash
# Equivalence of two netlists of the same block, register by register:
# a candidate (a layout's netlist, with scan) against a golden netlist (the
# synthesis of the same RTL, without scan). Both netlists are compared with
# scan_en and test_mode held at 0 and the scan outputs left out of both.
# The chain to the RTL is the golden's own check against the RTL.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd -P)
cd "$root"
golden=$(readlink -m "${1:?golden netlist}")
candidate=$(readlink -m "${2:?candidate netlist}")
work_root=${EQCHECK_WORK:?EQCHECK_WORK names the work folder}
budget=${EQCHECK_BUDGET_S:-1800}
threads=${EQCHECK_THREADS:-2}
top=bmr
clocks="clk reg_clk tck"

fail() {
    echo "FAIL netlist equivalence: $*"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
[ -f "$golden" ] || fail "no golden netlist $golden"
[ -f "$candidate" ] || fail "no candidate netlist $candidate"
command -v eqcheck >/dev/null || fail "eqcheck is not installed"

libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
for library in "${libraries[@]}"; do
    [ -f "$library" ] || fail "no library $library"
done

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder: the work folder is resolved and the inputs go one folder below it
mkdir -p "$work_root"
work=$(readlink -f "$work_root")
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/report.json" "$work/eqcheck.log" "$work/run.log"

# spares of an ECO renamed after the registers of the golden that they
# stand for, by the register map of REGISTER_MAP
if [ -n "${REGISTER_MAP:-}" ]; then
    [ -f "$REGISTER_MAP" ] || fail "no register map $REGISTER_MAP"
    python3 scripts/register_map.py "$candidate" "$REGISTER_MAP" "$work/mapped.v" --golden "$golden" \
        --unobservable "$work/unobservable.txt" || fail "the register map could not be applied"
    candidate=$work/mapped.v
fi

# scan_out taken off each netlist's port list; it stays as a wire
for pair in "$golden:gold.v" "$candidate:net.v"; do
    python3 - "${pair%:*}" "$work/in/${pair##*:}" "$top" <<'PY' || fail "scan_out could not be taken off ${pair%:*}"
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r'module\s+' + top + r'\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit('no module ' + top)
ports = [port.strip() for port in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit('no port scan_out')
ports.remove('scan_out')
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, count = re.subn(r'\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;', r'wire \1scan_out;', text, count=1)
if count != 1:
    sys.exit('no output declaration of scan_out')
open(target, 'w').write(text)
PY
done

{
    echo "input_paths: ['in/gold.v', 'in/net.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
    echo "registers: paired"
    echo "golden_x: free"
    echo "coarse_cells: true"
    printf "clock: [%s]\n" "$(printf "'%s', " $clocks | sed 's/, $//')"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "clock_gates: as_enables"
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
verdict=$(sed -n 's/^.*\[eqcheck\] \(Verdict:.*\|Found difference.*\|diagnosis:.*\)$/\1/p' "$work/run.log" | awk '!seen[$0]++')
if [ -n "$verdict" ]; then
    echo "$verdict"
else
    tail -n 20 "$work/run.log"
fi

echo "golden $golden"
echo "candidate $candidate"
echo "job $work/job.yaml"
echo "note: registers paired one to one by name; control_rule is off for the clocks $clocks, so glitches and clock crossings are not checked"
echo "note: compared with scan_en and test_mode held at 0 and scan_out left out of both netlists"
if [ -n "${REGISTER_MAP:-}" ]; then
    echo "note: spares renamed by $REGISTER_MAP; $(wc -l < "$work/unobservable.txt") spare flops left unmatched, which nothing reads"
fi
case $status in
    0) echo "PASS netlist equivalence: the candidate equals the golden netlist" ;;
    1) fail "not equivalent (exit 1), see $work/run.log" ;;
    2) fail "no answer within the budget of ${budget} s (exit 2)" ;;
    3) fail "the candidate was refused (exit 3)" ;;
    4) fail "the job, a library or the golden was refused (exit 4)" ;;
    *) fail "eqcheck could not run (exit $status)" ;;
esac
