#!/usr/bin/env bash
# Usage: scripts/check_clear_mutants.sh [SOURCE [OUT]]
#   SOURCE: a tree with rtl/, model/ and tb/ (default the checkout); OUT: work folder (default build/clear-mutants)
#
# Hand-made mutants of the count clear, one patch each in tests/cases/clear_mutants: a clear that
# drops the event of its own cycle, for each count, and a clear that acts one cycle late. Each is applied to
# a copy of SOURCE, the bench is built with Verilator and its registers run is run; the mutant is caught when
# the run prints BENCH FAIL or hangs. The copy without a mutant must print BENCH PASS. The check fails when a
# mutant survives, the copy without one fails, or a patch, build or run can't be done.
#
# Seen to fail on the bench before its clear accounting trials: with SOURCE made from release 1.0's sources and
# the tests patch of 1df4d74 (git show 1df4d74:eco/error_clear_tests.patch), all four survived.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "CLEAR MUTANTS FAIL: $*"
  exit 1
}

source=${1:-.}
[ -d "$source/rtl" ] && [ -d "$source/tb" ] && [ -d "$source/model" ] || fail "no rtl/, model/ and tb/ in $source"
command -v verilator > /dev/null || fail "no verilator on PATH"
mutants=(tests/cases/clear_mutants/*.patch)
[ -e "${mutants[0]}" ] || fail "no mutant patches in tests/cases/clear_mutants"
out=${2:-build/clear-mutants}
rm -rf "$out"
mkdir -p "$out"

# The RTL in design.json's order, then the model and the bench.
rtl=$(python3 -c "import json, os; print(' '.join('rtl/' + os.path.basename(f) for f in json.load(open('design.json'))['files']))") \
  || fail "design.json unreadable"

root=$(pwd)
build_and_run() {
  local name=$1 patch=$2 copy=$out/$1
  mkdir -p "$copy" && cp -r "$source"/rtl "$source"/model "$source"/tb "$copy/" || return 2
  if [ -n "$patch" ]; then
    patch -s -d "$copy" -p1 < "$patch" > "$copy/patch.log" 2>&1 || return 2
  fi
  (cd "$copy" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -j 1 --Mdir obj --top-module tmu_tb -o bench -Irtl -Imodel -Itb \
    "$root"/tb/models/*.v $rtl model/tmu_model.sv tb/tmu_tb.sv) > "$copy/build.log" 2>&1 || return 2
  [ -x "$copy/obj/bench" ] || return 2
  (cd "$copy" && timeout 300 obj/bench +verilator+seed+1 +test=registers +period_ns=0.909) > "$copy/run.log" 2>&1
  echo $? > "$copy/rc"
  return 0
}

names=(none)
patches=("")
for patch in "${mutants[@]}"; do
  names+=("$(basename "$patch" .patch)")
  patches+=("$patch")
done
pids=()
for i in "${!names[@]}"; do
  build_and_run "${names[$i]}" "${patches[$i]}" &
  pids+=($!)
done
status=0
for i in "${!names[@]}"; do
  name=${names[$i]}
  log=$out/$name/run.log
  if ! wait "${pids[$i]}"; then
    echo "$name: patch or build failed, see $out/$name"
    status=1
    continue
  fi
  verdict=$(grep -m1 -E '^BENCH (PASS|FAIL)' "$log" | cut -c1-160)
  if [ "$name" = none ]; then
    if [[ $verdict == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "no mutant: passes"
    else
      echo "no mutant: does not pass (${verdict:-no verdict})"
      status=1
    fi
  elif [[ $verdict == "BENCH FAIL"* ]]; then
    echo "$name: caught, $verdict"
  elif [ -z "$verdict" ] && [ "$(cat "$out/$name/rc")" = 124 ]; then
    echo "$name: caught, the run hung (stopped after 300 s)"
  elif [ -z "$verdict" ]; then
    echo "$name: the run ended with no verdict, see $log"
    status=1
  else
    echo "$name: survived"
    status=1
  fi
done
[ $status -eq 0 ] && echo "CLEAR MUTANTS PASS: ${#mutants[@]} caught" || echo "CLEAR MUTANTS FAIL"
exit $status
