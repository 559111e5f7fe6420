#!/usr/bin/env bash
# ===========================================================================
# equiv.sh  eqcheck proof of one netlist against the RTL
# ===========================================================================
#
# tools/equiv.sh NAME NETLIST HINTS SCAN
#   NAME     job folder under build/equiv
#   NETLIST  the netlist to prove
#   HINTS    gatesyn's stages folder, or - for none
#   SCAN     1 where the netlist holds scan chains, else 0
#
# Environment from tools.mk: EQUIV_LIBS, EQUIV_WALL_S, EQUIV_THREADS, RTL_FILES,
# and NAME_MAP where a spare register carries an RTL register.
# Only eqcheck's exit 0 passes; any other end, an answer of 2 included, fails.

set -euo pipefail

name=$1
netlist=$2
hints=$3
scan=$4

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
mkdir -p build
root=$(cd build && pwd -P)/equiv/$name
rm -rf "$root"
mkdir -p "$root/in"

# Reference
lib_words=()
liberty=()
for lib in $EQUIV_LIBS; do
  lib_words+=(--lib "$lib")
  liberty+=("'$lib'")
done
ref_words=()
if [ "$scan" = 1 ]; then
  ref_words+=(--remove-port scan_out)
fi
gatesyn ref --top requester "${lib_words[@]}" "${ref_words[@]}" \
  -o "$root/in/reference.v" --findings "$root/in/reference.found" \
  $RTL_FILES > "$root/reference.log" 2>&1 || {
  tail -n 20 "$root/reference.log"
  echo "equiv $name: the reference could not be written"
  exit 1
}

# x in the reference
# The job runs with golden_x free, so an x in the reference is no licence.
# Still, any x finding other than the one listed here, and any read that
# can pass an array's end, fails before the proof until it has been looked
# at.
known_x="x Const in requester"
found_x=$( { grep '^x ' "$root/in/reference.found" || true
  sed -n 's/^warning \([^:]*\):[0-9]*: this read of \([^ ]*\) can pass the end.*/read \1 \2/p' \
    "$root/in/reference.found"; } | sort -u)
unknown=$(comm -23 <(echo "$found_x" | grep . || true) <(echo "$known_x" | sort -u))
if [ -n "$unknown" ]; then
  echo "$unknown" | sed 's/^/  not looked at: /'
  echo "equiv $name: FAIL, the reference holds an x that is not known to be unreachable"
  exit 1
fi

# Netlist and hints
if [ "$scan" = 1 ]; then
  python3 tools/drop_ports.py requester scan_out < "$netlist" > "$root/in/netlist.v"
  constants="{scan_en: 0}"
else
  cp "$netlist" "$root/in/netlist.v"
  constants="{}"
fi

# A metal-only patch uses spare registers: NAME_MAP gives each the name of
# the register that it carries, so that the proof pairs them.
if [ -n "${NAME_MAP:-}" ]; then
  python3 scripts/rename_instances.py "$NAME_MAP" < "$root/in/netlist.v" > "$root/in/netlist_named.v" || {
    echo "equiv $name: the name map $NAME_MAP does not apply"
    exit 1
  }
  mv "$root/in/netlist_named.v" "$root/in/netlist.v"
fi

hint_list="[]"
if [ "$hints" != - ]; then
  cp -r "$hints" "$root/in/hints"
  hint_list="['in/hints']"
fi

# Job
sed -e "s|@LIBERTY@|[$(IFS=,; echo "${liberty[*]}")]|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@HINTS@|$hint_list|" \
    -e "s|@IGNORED@|['TAPCELL*', 'FILLER*', 'DECAP*']|" \
    -e "s|@WALL@|$EQUIV_WALL_S|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    tools/equiv.yaml | grep -v '^#' > "$root/job.yaml"

status=0
(cd "$root" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -h "Verdict" "$root/eqcheck.out" | tail -n 1 | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || true
if [ "$status" -ne 0 ]; then
  grep -h "diagnosis" "$root/eqcheck.out" | head -n 12 | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || true
  echo "equiv $name: FAIL (exit $status), see $root/eqcheck.out"
  exit 1
fi
echo "equiv $name: PASS"
touch "$root/pass"
