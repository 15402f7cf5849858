#!/bin/bash
# usage: checks/flat_timing.sh OUT, with ENGINE_NETLIST, CLUSTER_NETLIST,
# ENGINE_SPEF, CLUSTER_SPEF, FLAT_HANDOFF (the top's hand-off folder) and
# FLAT_STAGE (final or placed) set
set -u -o pipefail

out=$1

fail() {
  echo "FAIL flat timing: $*"
  exit 1
}

command -v sta > /dev/null || fail "sta not found"
for name in ENGINE_NETLIST CLUSTER_NETLIST FLAT_STAGE; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
if [ "$FLAT_STAGE" = final ]; then
  [ -n "${ENGINE_SPEF:-}" ] && [ -n "${CLUSTER_SPEF:-}" ] && [ -n "${FLAT_HANDOFF:-}" ] \
    || fail "ENGINE_SPEF, CLUSTER_SPEF and FLAT_HANDOFF must be set"
fi
export ENGINE_NETLIST CLUSTER_NETLIST FLAT_STAGE ENGINE_SPEF=${ENGINE_SPEF:-} CLUSTER_SPEF=${CLUSTER_SPEF:-} FLAT_HANDOFF=${FLAT_HANDOFF:-}
rm -rf "$out"
mkdir -p "$out"

# one session for each mode and corner, four at a time
sessions=()
for mode in func shift; do
  for corner in SS FF; do
    mkdir -p "$out/$mode/$corner"
    MODE=$mode CORNER=$corner OUT=$out/$mode/$corner timeout 7200 \
      sta -no_init -no_splash -threads 1 -exit checks/flat_timing.tcl > "$out/$mode/$corner/sta.log" 2>&1 &
    sessions+=("$! $mode $corner")
  done
done

failed=0
for session in "${sessions[@]}"; do
  read -r pid mode corner <<< "$session"
  wait "$pid"
  status=$?
  log=$out/$mode/$corner/sta.log
  grep -E "^(PASS|FAIL|note)" "$log"
  verdicts=$(grep -cE "^(PASS|FAIL) flat $mode $corner (setup|hold):" "$log")
  if [ $status -ne 0 ] || [ "$verdicts" -ne 2 ]; then
    echo "FAIL flat $mode $corner: session exit $status, $verdicts of 2 verdicts, see $log"
    grep -q "^FAIL" "$log" || tail -n 3 "$log"
    failed=1
  fi
  if grep -q "^FAIL" "$log"; then
    failed=1
  fi
done

cat "$out"/*/*/summary.txt > "$out/summary.txt" 2> /dev/null
if [ $failed -ne 0 ]; then
  fail "see $out/summary.txt and the session logs"
fi
echo "PASS flat timing: setup and hold met in func and shift at SS and FF"
