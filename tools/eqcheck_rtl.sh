#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd -P)
cd "$root"
netlist=$(readlink -m "${1:-build/bmr/synth.v}")
hints=$(readlink -m "${2:-$(dirname "$netlist")/hints}")
work_root=${EQCHECK_WORK:-build/eqcheck}
budget=${EQCHECK_BUDGET_S:-3600}
threads=${EQCHECK_THREADS:-2}
top=bmr
clocks="clk reg_clk tck"

fail() {
    echo "FAIL equivalence: $*"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$hints/hints.lec" ] || fail "no hints.lec in $hints (synthesis writes it with write_hints)"
command -v gatesyn >/dev/null || fail "gatesyn is not installed"
command -v eqcheck >/dev/null || fail "eqcheck is not installed"

libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
for library in "${libraries[@]}"; do
    [ -f "$library" ] || fail "no library $library"
done
if [ -n "${RTL_FILES:-}" ]; then
    read -r -a rtl_files <<< "$RTL_FILES"
else
    mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
[ "${#rtl_files[@]}" -gt 0 ] || fail "no RTL files in design.json"

# The work folder is resolved and the inputs go one folder below it, because
# eqcheck refuses a path through a symbolic link and inputs in its own folder.
mkdir -p "$work_root"
work=$(readlink -f "$work_root")
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/report.json" "$work/eqcheck.log"

# scan ports take no part once the chains are stitched
scan=0
if grep -q 'sg13g2_sdf' "$netlist"; then
    scan=1
fi

reference_options=()
for library in "${libraries[@]}"; do
    reference_options+=(--lib "$library")
done
if [ "$scan" = 1 ]; then
    reference_options+=(--remove-port scan_out)
fi
gatesyn ref --top "$top" "${reference_options[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl_files[@]}" \
    > "$work/ref.log" 2>&1 || fail "the reference was not written, see $work/ref.log"

# spares of an ECO renamed after the RTL registers that they stand for, by
# the register map of REGISTER_MAP
if [ -n "${REGISTER_MAP:-}" ]; then
    [ -f "$REGISTER_MAP" ] || fail "no register map $REGISTER_MAP"
    python3 scripts/register_map.py "$netlist" "$REGISTER_MAP" "$work/mapped.v" \
        --unobservable "$work/unobservable.txt" || fail "the register map could not be applied"
    netlist=$work/mapped.v
fi

if [ "$scan" = 1 ]; then
    python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF' || fail "scan_out could not be taken off the netlist"
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r'module\s+' + top + r'\s*\((.*?)\);', text, re.S)
ports = [port.strip() for port in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit('no port scan_out')
ports.remove('scan_out')
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, count = re.subn(r'\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;', r'wire \1scan_out;', text, count=1)
if count != 1:
    sys.exit('no output declaration of scan_out')
open(target, 'w').write(text)
EOF
else
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$hints" "$work/in/hints"

# an x of the reference may be any value only where the RTL leaves one
golden_x=free
x_findings=$(grep -cE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" || true)
if [ "$x_findings" -gt 0 ]; then
    golden_x=dont_care
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    printf "clock: [%s]\n" "$(printf "'%s', " $clocks | sed 's/, $//')"
    echo "control_rule: off"
    if [ "$scan" = 1 ]; then
        echo "constants: {scan_en: 0, test_mode: 0}"
    fi
    sed -n 's/^# the job needs \(.*\)$/\1/p' "$hints/hints.lec"
    echo "hints: ['in/hints']"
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

echo "netlist $netlist"
if [ -n "${REGISTER_MAP:-}" ]; then
    echo "note: spares renamed by $REGISTER_MAP; $(wc -l < "$work/unobservable.txt") spare flops left unmatched, which nothing reads"
fi
echo "job $work/job.yaml"
echo "note: control_rule is off for the clocks $clocks, so glitches and clock crossings are not checked"
if [ "$golden_x" = dont_care ]; then
    echo "note: the reference holds x ($x_findings findings in $work/in/ref.findings), taken as any value"
fi
if [ "$scan" = 1 ]; then
    echo "note: scan netlist, compared with scan_en and test_mode held at 0 and scan_out left out"
fi
case $status in
    0) echo "PASS equivalence: the netlist equals the RTL" ;;
    1) fail "not equivalent (exit 1), see $work/run.log" ;;
    2) fail "no answer within the budget of ${budget} s (exit 2)" ;;
    3) fail "the netlist was refused (exit 3)" ;;
    4) fail "the job, a library or the reference was refused (exit 4)" ;;
    *) fail "eqcheck could not run (exit $status)" ;;
esac
