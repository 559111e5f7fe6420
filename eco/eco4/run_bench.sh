#!/usr/bin/env bash
# ===========================================================================
# run_bench.sh  Testbench runs of ECO 4's patched copy in either simulator
# ===========================================================================
#
# eco/eco4/run_bench.sh [--expect-fail] SIMULATOR PATCHED_SOURCES WORK_DIR [VARIANT_PATCH]
# SIMULATOR is verilator, or the command that runs the four-state simulator
# as tools/sim.sh does. Run from the repository's root, with BENCH_CELLS
# naming the kit's cell models. BENCH_RUNS picks runs by name, else every
# run of the copy's design.json goes. A variant patch applies to the copy's
# RTL. With --expect-fail some run must end on BENCH FAIL, and only then
# does the script exit 0.

set -uo pipefail

expect_fail=0
if [ "${1:-}" = --expect-fail ]; then
  expect_fail=1
  shift
fi
simulator=$1
patched=$2
work=$3
variant=${4:-}
name=$([ "$simulator" = verilator ] && echo verilator || echo "four-state")
label="ECO 4 bench ($name${variant:+, $(basename "$variant" .patch)})"

fail() {
  echo "$label: FAIL ($1)"
  exit 1
}

[ -f "$patched/design.json" ] || fail "no $patched/design.json"
[ -n "${BENCH_CELLS:-}" ] || fail "BENCH_CELLS is empty"

# Stage the RTL, with the variant if one is given
rm -rf "$work"
mkdir -p "$work"
cp -r "$patched/rtl" "$work/rtl" || fail "missing $patched/rtl"
if [ -n "$variant" ]; then
  patch -p1 -s -d "$work" --no-backup-if-mismatch < "$variant" || fail "$variant does not apply"
  diff -rq "$patched/rtl" "$work/rtl" > /dev/null && fail "$variant changes nothing"
fi

python3 - "$patched/design.json" "$work" > "$work/files.f" <<'EOF' || fail "design.json not read"
import json
import sys
design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print(sys.argv[2] + "/rtl/" + path.split("/rtl/", 1)[1])
EOF
{
  ls "$patched"/model/*.sv
  printf '%s\n' $BENCH_CELLS
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$patched/design.json"
} > "$work/bench.f" || fail "file list"
cat "$work/bench.f" >> "$work/files.f"

if [ -n "${BENCH_RUNS:-}" ]; then
  runs=()
  for run in $BENCH_RUNS; do
    runs+=("$(python3 -c 'import json, sys
print(next(a for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] if a.split()[0] == "+test=" + sys.argv[2]))' \
      "$patched/design.json" "$run")") || fail "no run $run"
  done
else
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$patched/design.json")
fi
[ ${#runs[@]} -gt 0 ] || fail "no runs"

# Verilator builds once, as the sign-off command builds a bench
if [ "$simulator" = verilator ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= -j 4 --output-groups 4 \
    --output-split-cfuncs 1000 --top-module requester_tb -Mdir "$work/obj" -f "$work/files.f" \
    > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "Verilator build, log $work/build.log"; }
fi

failed=0
caught=0
for plusargs in "${runs[@]}"; do
  test=$(echo "$plusargs" | sed 's/.*+test=\([^ ]*\).*/\1/')
  log=$work/$test.log
  if [ "$simulator" = verilator ]; then
    timeout 600 "$work/obj/Vrequester_tb" $plusargs +period_ns=1.0 > "$log" 2>&1
  else
    timeout 600 $simulator requester_tb -f "$work/files.f" $plusargs > "$log" 2>&1
  fi
  status=$?
  if [ $status = 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  elif grep -q '^BENCH FAIL' "$log"; then
    verdict="FAIL, $(grep -c '^BENCH FAIL:' "$log") errors"
    caught=1
    failed=1
  else
    verdict="FAIL, exit $status with no verdict"
    failed=1
  fi
  echo "$label: $plusargs: $verdict"
  [ "$verdict" = PASS ] || grep -m 3 '^BENCH FAIL:\|rror' "$log" | cut -c 1-200
done

if [ $expect_fail = 1 ]; then
  [ $caught = 1 ] || fail "no run failed"
  echo "$label: caught"
  exit 0
fi
[ $failed = 0 ] || fail "log in $work"
echo "$label: PASS"
