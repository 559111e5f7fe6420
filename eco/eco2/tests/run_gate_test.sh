#!/usr/bin/env bash
# ===========================================================================
# run_gate_test.sh  SRAM clock gate test in either simulator
# ===========================================================================
#
# eco/eco2/tests/run_gate_test.sh [--expect-fail] SIMULATOR PATCHED_SOURCES WORK_DIR [VARIANT_PATCH...]
# SIMULATOR is verilator, or the command that runs the four-state simulator
# as tools/sim.sh does. Run from the repository's root. A variant patch whose
# name starts with icg_cell changes the clock gate model, any other the
# gated wrapper that its name starts with. With --expect-fail every seed
# must end on GATE TEST FAIL, and only then does the script exit 0.

set -uo pipefail

expect_fail=0
if [ "${1:-}" = --expect-fail ]; then
  expect_fail=1
  shift
fi
simulator=$1
patched=$2
work=$3
shift 3
variants=("$@")
seeds=${GATE_SEEDS:-1 2 3}
kinds="regfile_128x64 regfile_64x64 ram_256x128"
name=$([ "$simulator" = verilator ] && echo verilator || echo "four-state")
label="gate test ($name${variants[*]:+, $(basename -a "${variants[@]}" | sed 's/\.patch$//' | paste -sd ' ')})"

fail() {
  echo "$label: FAIL ($1)"
  exit 1
}

# Stage the wrappers, release 1.0's under another name
rm -rf "$work"
mkdir -p "$work"
cp formal/eco2/icg_cell.sv "$patched/rtl/sram_clock_gate.sv" "$work/" || fail "missing sources"
for kind in $kinds; do
  cp "$patched/rtl/$kind.sv" "$work/$kind.sv" || fail "missing $patched/rtl/$kind.sv"
  sed "s/^module $kind (/module ungated_$kind (/" "rtl/$kind.sv" > "$work/ungated_$kind.sv"
  [ "$(grep -c "^module ungated_$kind (" "$work/ungated_$kind.sv")" = 1 ] || fail "rtl/$kind.sv not renamed"
done

for variant in "${variants[@]}"; do
  case $(basename "$variant") in
    icg_cell_*)       target=icg_cell.sv ;;
    regfile_128x64_*) target=regfile_128x64.sv ;;
    regfile_64x64_*)  target=regfile_64x64.sv ;;
    ram_256x128_*)    target=ram_256x128.sv ;;
    *) fail "variant $variant names no file" ;;
  esac
  mv "$work/$target" "$work/$target.orig"
  patch --silent --output=- "$work/$target.orig" "$variant" > "$work/$target" || fail "$variant does not apply"
  ! cmp -s "$work/$target" "$work/$target.orig" || fail "$variant changes nothing"
done

{
  printf '%s\n' model/fakeregfile_128x64.sv model/fakeregfile_64x64.sv model/fakeram_256x64.sv
  printf '%s\n' "$work/icg_cell.sv" "$work/sram_clock_gate.sv"
  for kind in $kinds; do printf '%s\n' "$work/ungated_$kind.sv" "$work/$kind.sv"; done
  echo eco/eco2/tests/sram_gate_tb.sv
} > "$work/files.f"

# Verilator builds once, as the sign-off command builds a bench
if [ "$simulator" = verilator ]; then
  verilator --binary --timing -Wno-fatal -j 4 --top-module sram_gate_tb -Mdir "$work/obj" -f "$work/files.f" \
    > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "Verilator build, log $work/build.log"; }
fi

failed=0
for seed in $seeds; do
  log=$work/seed_$seed.log
  if [ "$simulator" = verilator ]; then
    timeout 300 "$work/obj/Vsram_gate_tb" +seed="$seed" > "$log" 2>&1
  else
    timeout 300 $simulator sram_gate_tb -f "$work/files.f" +seed="$seed" > "$log" 2>&1
  fi
  status=$?
  summary=$(grep '^GATE TEST \(same-edge\|pin\)' "$log" | sed 's/^GATE TEST //' | paste -sd ';' | sed 's/;/; /')
  if [ $expect_fail = 1 ]; then
    if [ $status != 0 ] && grep -q '^GATE TEST FAIL' "$log"; then
      echo "$label seed $seed: fails as expected, $(grep -m 1 '^GATE TEST ERROR' "$log" | sed 's/^GATE TEST ERROR //')"
    else
      echo "$label seed $seed: exit $status without GATE TEST FAIL, log $log"
      failed=1
    fi
  elif [ $status = 0 ] && grep -q '^GATE TEST PASS' "$log" && ! grep -q '^GATE TEST \(ERROR\|FAIL\)' "$log"; then
    echo "$label seed $seed: PASS, $summary"
  else
    grep -m 5 'GATE TEST ERROR\|GATE TEST FAIL\|rror' "$log"
    echo "$label seed $seed: FAIL (exit $status), log $log"
    failed=1
  fi
done
exit $failed
