#!/usr/bin/env bash
# usage: mutant_trace.sh SIGNOFF_RUN MUTANT TEST
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

fail() {
  echo "FAIL mutant trace: $*"
  exit 2
}

[ $# -eq 3 ] || fail "usage: $0 SIGNOFF_RUN MUTANT TEST"
run=$(cd "$1" 2>/dev/null && pwd -P) || fail "no folder $1"
mutant=$2
test=$3
mutants=$run/mutants
threads=${THREADS:-4}
out=${TRACE_DIR:-$repo/build/mutant_trace/$(basename "$run")}
model=${TRACE_MODEL:-$mutants/mutated.v}
[[ $mutant =~ ^[0-9]+$ ]] || fail "mutant '$mutant' is not a number"
for file in "$mutants/bench0/build.log.cmd" "$mutants/bench0/compile.log.cmd" "$mutants/runs/$mutant.log.cmd" \
            "$mutants/mutated.v" "$mutants/nets.v" "$model"; do
  [ -s "$file" ] || fail "missing or empty: $file"
done
mkdir -p "$out/vcd" "$out/logs" "$out/diff"
ports=$(sed -n '/^module bmr(/,/);/p' "$mutants/mutated.v" | tr -d ' \n')
ports=${ports#modulebmr(}
ports=${ports%);}
[[ $ports =~ ^[a-z_,0-9]+$ ]] || fail "ports of bmr not found in $mutants/mutated.v"

# bench build as the sign-off made it, with tracing
build_command=$(cat "$mutants/bench0/build.log.cmd")
[[ $build_command =~ ^cd\ ([^ ]+)\ \&\&\ (verilator\ .*)$ ]] || fail "build command not understood: $mutants/bench0/build.log.cmd"
build_dir=${BASH_REMATCH[1]}
verilate=${BASH_REMATCH[2]}
[[ $verilate =~ \ --Mdir\ ([^ ]+)\  ]] || fail "no --Mdir in $mutants/bench0/build.log.cmd"
sign_off_obj=${BASH_REMATCH[1]}
[[ $verilate == *" $mutants/nets.v $mutants/mutated.v "* ]] || fail "model files not found in the build command"

build_bench() {
  local name=$1 files=$2
  local obj=$out/$name
  local command=${verilate/" --Mdir $sign_off_obj "/" --Mdir $obj "}
  command=${command/" $mutants/nets.v $mutants/mutated.v "/" $files "}
  command="$command --trace --trace-underscore $here/trace.vlt $here/trace_dump.sv"
  local digest
  digest=$( (echo "$command"; cat $files "$here/trace.vlt" "$here/trace_dump.sv") | sha256sum | cut -c1-16)
  if [ -x "$obj/bench" ] && [ "$(cat "$obj/digest" 2>/dev/null)" = "$digest" ]; then
    return
  fi
  rm -rf "$obj"
  mkdir -p "$obj"
  echo "$command" > "$obj/build.cmd"
  echo "building $name"
  (cd "$build_dir" && eval "$command") > "$obj/build.log" 2>&1 || fail "build of $name failed, see $obj/build.log"
  make -s -C "$obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$obj/compile.log" 2>&1 ||
    fail "compile of $name failed, see $obj/compile.log"
  [ -x "$obj/bench" ] || fail "no $obj/bench after the build"
  echo "$digest" > "$obj/digest"
}

model_name=bench
[ "$model" = "$mutants/mutated.v" ] || model_name=bench_$(basename "$model" .v)
build_bench "$model_name" "$mutants/nets.v $model"
build_bench bench_rtl "$repo/rtl/bmr.sv"

# plusargs of the mutant's last sign-off run, with the chosen test
run_command=$(cat "$mutants/runs/$mutant.log.cmd")
[[ $run_command =~ \.sh\ (.*)$ ]] || fail "run command not understood: $mutants/runs/$mutant.log.cmd"
plusargs=${BASH_REMATCH[1]}
[[ $plusargs == *"+signoff_mutant=$mutant"* ]] || fail "no +signoff_mutant=$mutant in $mutants/runs/$mutant.log.cmd"
[[ $plusargs =~ \+test=[^\ ]+ ]] || fail "no +test= in $mutants/runs/$mutant.log.cmd"
plusargs=${plusargs/${BASH_REMATCH[0]}/+test=$test}
reference_plusargs=${plusargs/ +signoff_mutant=$mutant/}

# the sign-off's 50 MB file limit would stop the dump, so only the stack limit is kept
simulate() {
  local bench=$1 args=$2 vcd=$3 log=$4
  rm -f "$vcd"
  echo "$bench $args +dump=$vcd" > "$log.cmd"
  (cd "$build_dir" && prlimit --core=0 --stack=1000000000 --cpu=900 "$bench" $args +dump="$vcd") > "$log" 2>&1 || true
  grep -q -E '^BENCH (PASS|FAIL)' "$log" || fail "no bench verdict in $log"
  [ -s "$vcd" ] || fail "no waveform written: $vcd"
}

reference=$out/vcd/$test.reference.vcd
names=$out/vcd/$test.rtl.vcd
if [ "$model_name" = bench ]; then
  mutated=$out/vcd/$test.m$mutant.vcd
  tag=m$mutant.$test
else
  mutated=$out/vcd/$test.${model_name#bench_}.vcd
  tag=${model_name#bench_}.$test
  plusargs=$reference_plusargs
fi
[ -s "$reference" ] && grep -q '^BENCH PASS' "$out/logs/$test.reference.log" 2>/dev/null ||
  simulate "$out/bench/bench" "$reference_plusargs" "$reference" "$out/logs/$test.reference.log"
[ -s "$names" ] && grep -q '^BENCH PASS' "$out/logs/$test.rtl.log" 2>/dev/null ||
  simulate "$out/bench_rtl/bench" "$reference_plusargs" "$names" "$out/logs/$test.rtl.log"
simulate "$out/$model_name/bench" "$plusargs" "$mutated" "$out/logs/$tag.log"
grep -q '^BENCH PASS' "$out/logs/$test.reference.log" || fail "the unmutated run of $test does not pass"

echo "bench $test: unmutated $(grep -E '^BENCH' "$out/logs/$test.reference.log"), mutated $(grep -E '^BENCH' "$out/logs/$tag.log")"
status=0
python3 "$here/vcd_compare.py" --scope bmr_tb.dut --ports "$ports" --model "$model" --names "$names" "$reference" "$mutated" > "$out/diff/$tag.txt" || status=$?
cat "$out/diff/$tag.txt"
if [ -n "${SLOT2_PROBE:-}" ]; then
  probe_status=0
  python3 "$here/slot2_probe.py" --register "$SLOT2_PROBE" "$names" "$reference" "$mutated" > "$out/diff/$tag.probe.txt" ||
    probe_status=$?
  cat "$out/diff/$tag.probe.txt"
  [ $probe_status -ne 2 ] || status=2
fi
[ -n "${KEEP_VCD:-}" ] || rm -f "$mutated"
exit $status
