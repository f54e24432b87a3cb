#!/usr/bin/env bash
# Bank power faults in a copy of the RTL
# With the held bit never cleared, the copy must fail the read suppression bench and the workload run of the
# top-level bench, which the RTL's own hold-rule assertion stops. With a capture gate always open or a write
# decoded without write_valid, it must fail the read suppression bench on that check's own message. Any bench
# passing on a faulty copy fails this script.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${HOLD_BUILD:-/var/cache/rosario-holdbench}
fault=$root/tests/faults/hold_clear_removed.patch
work=$(mktemp -d "${TMPDIR:-/tmp}/hold_fault.XXXXXX")
trap 'rm -rf "$work"' EXIT

fail() {
  echo "hold_fault: FAIL: $1"
  exit 1
}

# Build a clean copy beside the repository's benches
echo "hold_fault: copying rtl/ to $work"
[ -f "$fault" ] || fail "$fault is missing"
cp -r "$root/rtl" "$work/rtl"
mkdir -p "$work/designs"
cp "$root/design.json" "$work/design.json"
cp "$root/designs/rosario_quad.json" "$work/designs/rosario_quad.json"
for folder in tb model tools; do
  ln -s "$root/$folder" "$work/$folder"
done

# Check the bench on the clean copy
echo "hold_fault: read suppression bench on the clean copy"
HOLD_ROOT=$work HOLD_BUILD=$build/fault-clean bash "$root/tests/run_hold_bench.sh" 1 \
  || fail "the bench fails without the fault, so a failure with it would prove nothing"

# Plant the fault
echo "hold_fault: applying $(basename "$fault")"
patch -p1 -d "$work" --quiet < "$fault" || fail "the patch does not apply to rtl/"
grep -q 'word_held <= word_held |' "$work/rtl/quad/rosario_quad_sampler.sv" || fail "the patch left the held bit unchanged"

# Run the read suppression bench
echo "hold_fault: read suppression bench with the fault, expecting BENCH FAIL"
log=$build/fault-hold/run.seed=1.log
rm -f "$log"
if HOLD_ROOT=$work HOLD_BUILD=$build/fault-hold bash "$root/tests/run_hold_bench.sh" 1; then
  fail "the read suppression bench passed with the fault"
fi
[ -f "$log" ] || fail "the read suppression bench left no log"
grep -q '^BENCH FAIL at' "$log" || fail "the read suppression bench failed without a BENCH FAIL line"
grep -q 'watchdog' "$log" && fail "the read suppression bench ran into its watchdog"
grep -q 'the fresh run gave' "$log" || fail "no window gave a stale output, only the read checks failed"
grep -m 2 '^BENCH FAIL at' "$log" | sed 's/^/hold_fault:   /'
grep '^BENCH FAIL at.*the fresh run gave' "$log" | cut -c 1-160 | sed 's/^/hold_fault:   /'

# Run the workload of the top-level bench
echo "hold_fault: workload run of the top-level bench with the fault, expecting the hold-rule assertion"
echo "+test=workload +seed=1" > "$work/runs.txt"
log=$build/fault-workload/run.test=workload,seed=1.log
rm -f "$log"
if BENCH_BUILD=$build/fault-workload BENCH_RUNS=$work/runs.txt bash "$work/tools/bench_sim.sh"; then
  fail "the workload run passed with the fault"
fi
[ -f "$log" ] || fail "the workload run left no log"
grep -q 'holds its word after a cycle without a point' "$log" \
  || fail "the workload run failed, but not on the hold-rule assertion"
grep -m 1 'holds its word after a cycle without a point' "$log" | cut -c 1-160 | sed 's/^/hold_fault:   /'

echo "hold_fault: both benches fail with the held bit never cleared"

# Run the read suppression bench on one more fault
# Arguments: patch name, a line the patch must leave in rtl/, and the message the bench must fail with
check_fault() {
  local name=$1 planted=$2 message=$3
  local patch_file=$root/tests/faults/$name.patch
  local log=$build/fault-$name/run.seed=1.log

  echo "hold_fault: applying $name.patch to a fresh copy of rtl/"
  [ -f "$patch_file" ] || fail "$patch_file is missing"
  rm -rf "$work/rtl"
  cp -r "$root/rtl" "$work/rtl"
  patch -p1 -d "$work" --quiet < "$patch_file" || fail "$name.patch does not apply to rtl/"
  grep -rqF "$planted" "$work/rtl" || fail "$name.patch left rtl/ unchanged"

  echo "hold_fault: read suppression bench with $name, expecting '$message'"
  rm -f "$log"
  if HOLD_ROOT=$work HOLD_BUILD=$build/fault-$name bash "$root/tests/run_hold_bench.sh" 1; then
    fail "the read suppression bench passed with $name"
  fi
  [ -f "$log" ] || fail "the read suppression bench left no log with $name"
  grep -q 'watchdog' "$log" && fail "the read suppression bench ran into its watchdog with $name"
  grep -q "^BENCH FAIL at.*$message" "$log" || fail "the bench failed with $name, but not on '$message'"
  grep -m 2 "^BENCH FAIL at.*$message" "$log" | cut -c 1-160 | sed 's/^/hold_fault:   /'
}

check_fault capture_gate_always_open "bank == 2 ? 1'b1 : capture_due" \
  'capture gate opened with no read of the bank'
check_fault write_valid_stuck "bank == 2 ? 1'b1 : write_valid" \
  "has A_WEN set while the pass's points run"

echo "hold_fault: PASS, the bench fails on each fault and the top-level workload run on the held bit"
