#!/usr/bin/env bash
# ===========================================================================
# run_proof.sh  Prove one gated SRAM wrapper against release 1.0's
# ===========================================================================
#
# formal/eco2/run_proof.sh KIND PATCHED_SOURCES WORK_DIR [VARIANT_PATCH]
# Run from the repository's root. PROOF_SECONDS (300) and PROOF_DEPTH (8)
# override the time limit and the depth; a time-out or an undecided proof
# fails. With a variant patch, which breaks the gated wrapper, the proof
# must fail on an assertion, and only then does the script exit 0.

set -uo pipefail

kind=$1
patched=$2
work=$3
variant=${4:-}
seconds=${PROOF_SECONDS:-300}
depth=${PROOF_DEPTH:-8}

case $kind in
  regfile_128x64) macro=fakeregfile_128x64 ;;
  regfile_64x64)  macro=fakeregfile_64x64 ;;
  ram_256x128)    macro=fakeram_256x64 ;;
  *) echo "proof $kind: unknown wrapper"; exit 1 ;;
esac

fail() {
  echo "proof $kind${variant:+ ($(basename "$variant" .patch))}: FAIL ($1)"
  exit 1
}

for file in "rtl/$kind.sv" "model/$macro.sv" "$patched/rtl/$kind.sv" "$patched/rtl/sram_clock_gate.sv" \
            "formal/eco2/$kind.sby" "formal/eco2/${kind}_equiv.sv" formal/eco2/icg_cell.sv ${variant:+"$variant"}; do
  [ -f "$file" ] || fail "missing $file"
done

# Stage the inputs
rm -rf "$work"
mkdir -p "$work"
cp "formal/eco2/${kind}_equiv.sv" formal/eco2/icg_cell.sv "model/$macro.sv" "$patched/rtl/sram_clock_gate.sv" "$work/"
sed "s/^depth .*/depth $depth/" "formal/eco2/$kind.sby" > "$work/$kind.sby"

# Release 1.0's wrapper, renamed so that both copies elaborate together
sed "s/^module $kind (/module ungated_$kind (/" "rtl/$kind.sv" > "$work/ungated.sv"
[ "$(grep -c "^module ungated_$kind (" "$work/ungated.sv")" = 1 ] || fail "release wrapper not renamed"

if [ -n "$variant" ]; then
  patch --silent --output=- "$patched/rtl/$kind.sv" "$variant" > "$work/gated.sv" || fail "variant does not apply"
  ! cmp -s "$work/gated.sv" "$patched/rtl/$kind.sv" || fail "variant changes nothing"
else
  cp "$patched/rtl/$kind.sv" "$work/gated.sv"
fi
grep -q "sram_clock_gate" "$work/gated.sv" || fail "the gated wrapper has no clock gate"

# Prove, then reach the cover
run_task() {
  local task=$1 start
  start=$(date +%s)
  (cd "$work" && timeout "$seconds" sby -f "$kind.sby" "$task" > "$task.log" 2>&1)
  status=$?
  elapsed=$(( $(date +%s) - start ))
  verdict=$(cat "$work/${kind}_$task/status" 2>/dev/null | awk '{ print $1 }')
  [ $status = 124 ] && verdict=TIMEOUT
  return 0
}

run_task prove
prove_status=$status
prove_verdict=${verdict:-NONE}
prove_seconds=$elapsed
induction=$(grep -o 'Trying induction in step [0-9]*' "$work/prove.log" | tail -n 1 | awk '{ print $NF }')

if [ -n "$variant" ]; then
  name=$(basename "$variant" .patch)
  where=$(grep -m 1 'failed assertion' "$work/prove.log" | grep -o "${kind}_equiv.sv:[0-9]*" | cut -d: -f2)
  step=$(grep -m 1 'failed assertion' "$work/prove.log" | awk '{ print $NF }')
  if [ "$prove_verdict" = FAIL ] && [ -n "$where" ]; then
    echo "variant $name: fails as expected in $prove_seconds s, step $step:" \
         "$(sed -n "${where}p" "$work/${kind}_equiv.sv" | sed 's/^ *//')"
    exit 0
  fi
  echo "variant $name: $prove_verdict (exit $prove_status) without a failed assertion, log $work/prove.log"
  exit 1
fi

[ "$prove_status" = 0 ] && [ "$prove_verdict" = PASS ] && grep -q 'successful proof by k-induction' "$work/prove.log" \
  || { grep -m 3 'failed assertion\|ERROR\|summary:.*returned' "$work/prove.log"; \
       fail "$prove_verdict, exit $prove_status after $prove_seconds s, log $work/prove.log"; }

run_task cover
cover_step=$(grep -o 'reached cover statement .* step [0-9]*' "$work/cover.log" | tail -n 1 | awk '{ print $NF }')
[ "$status" = 0 ] && [ "$verdict" = PASS ] && [ -n "$cover_step" ] \
  || fail "cover $verdict, exit $status, log $work/cover.log"

echo "proof $kind: PASS by k-induction (depth $depth, induction closed at step $induction) in $prove_seconds s," \
     "cover reached in step $cover_step in $elapsed s"
