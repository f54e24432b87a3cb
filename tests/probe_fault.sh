#!/usr/bin/env bash
# Partition faults under the top-level probe bench
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${PROBE_BUILD:-/var/cache/rosario-probebench}
work=$(mktemp -d "${TMPDIR:-/tmp}/probe_fault.XXXXXX")
trap 'rm -rf "$work"' EXIT

fail() {
  echo "probe_fault: FAIL: $1"
  exit 1
}

# Take the top-level bench's files from design.json, with the probe bench last
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  "$root/design.json")
[ ${#bench_files[@]} -gt 0 ] || fail "design.json lists no bench files"
bench_files+=(tb/rosario_bie_probe_tb.sv)
plusargs=(+test=bist +seed=2)
run_name=test=bist,seed=2

# Build a clean copy beside the repository's benches
echo "probe_fault: copying rtl/ to $work"
cp -r "$root/rtl" "$work/rtl"
cp "$root/design.json" "$work/design.json"
for folder in tb model tools; do
  ln -s "$root/$folder" "$work/$folder"
done

# Run the probe bench on the copy, with a build folder of its own
run_probe() {
  BENCH_BUILD=$build/$1 BENCH_DESIGN=design.json \
    bash "$work/tools/extra_bench_sim.sh" rosario_bie_probe_tb "${bench_files[@]}" "${plusargs[@]}"
}

# Check the bench on the clean copy
echo "probe_fault: probe bench on the clean copy, ${plusargs[*]}"
log=$build/clean/run.$run_name.log
rm -f "$log"
run_probe clean || fail "the probe bench fails without a fault, so a failure with one would prove nothing"
grep '^\[probe' "$log" | sed 's/^/probe_fault:   /'

# Run the probe bench on one fault
# Arguments: patch name, a line the patch must leave in rtl/, and the message the probes must fail with
check_fault() {
  local name=$1 planted=$2 message=$3
  local patch_file=$root/tests/faults/$name.patch
  local log=$build/fault-$name/run.$run_name.log
  local own

  echo "probe_fault: applying $name.patch to a fresh copy of rtl/"
  [ -f "$patch_file" ] || fail "$patch_file is missing"
  rm -rf "$work/rtl"
  cp -r "$root/rtl" "$work/rtl"
  patch -p1 -d "$work" --quiet < "$patch_file" || fail "$name.patch does not apply to rtl/"
  grep -rqF "$planted" "$work/rtl" || fail "$name.patch left rtl/ unchanged"

  echo "probe_fault: probe bench with $name, expecting '$message'"
  rm -f "$log"
  if run_probe "fault-$name"; then
    fail "the probe bench passed with $name"
  fi
  [ -f "$log" ] || fail "the probe bench left no log with $name"
  grep -q 'watchdog' "$log" && fail "the probe bench ran into the watchdog with $name"
  grep -q "^BENCH FAIL at.*probe: .*$message" "$log" || fail "the probe bench failed with $name, but not on '$message'"
  grep -m 2 "^BENCH FAIL at.*probe: .*$message" "$log" | cut -c 1-160 | sed 's/^/probe_fault:   /'

  # Report whether the top-level bench's own checks saw the fault too
  own=$(grep '^BENCH FAIL' "$log" | grep -c -v 'probe: ')
  echo "probe_fault:   $own BENCH FAIL lines from the top-level bench's own checks"
}

check_fault capture_gate_always_open "bank == 2 ? 1'b1 : capture_due" \
  'capture gate opened with no read of the bank'
check_fault write_valid_stuck "bank == 2 ? 1'b1 : write_valid" \
  'with no camera word for it'

echo "probe_fault: PASS, the probe bench passes on the clean copy and fails on each fault"
