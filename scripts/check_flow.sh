#!/usr/bin/env bash
# Routed flow check
set -euo pipefail

build=${BUILD_DIR:-build}
pending=${PENDING:-signoff/pending}
misses=0

# Read one figure from a stage log
figure() {
  local log=$1 name=$2 value
  value=$(awk -v name="$name" '$1 == "figure" && $2 == name { value = $3 } END { print value }' "$log")
  if [ -z "$value" ]; then
    echo "check-flow: $log has no figure $name" >&2
    exit 1
  fi
  echo "$value"
}

# Judge a figure, unless the pending list holds its key
judge() {
  local key=$1 value=$2 ok=$3 limit=$4
  if [ "$ok" = 1 ]; then
    printf 'check-flow: %-28s %-10s ok (%s)\n' "$key" "$value" "$limit"
  elif grep -q "^$key[[:space:]]" "$pending" 2>/dev/null; then
    printf 'check-flow: %-28s %-10s pending (%s)\n' "$key" "$value" "$limit"
  else
    printf 'check-flow: %-28s %-10s MISS (%s)\n' "$key" "$value" "$limit"
    misses=$((misses + 1))
  fi
}

for level in rosario_quad rosario_bie; do
  route_log=$build/$level/route.log
  final_log=$build/$level/final.log
  for log in "$route_log" "$final_log"; do
    test -s "$log" || { echo "check-flow: $log is missing"; exit 1; }
  done

  # Check routing and final timing
  overflow=$(figure "$route_log" overflow)
  violations=$(figure "$route_log" drc_violations)
  setup=$(figure "$final_log" wns_ns)
  hold=$(figure "$final_log" hold_ns)
  judge "flow.$level.overflow" "$overflow" "$(awk -v v="$overflow" 'BEGIN { print (v == 0) }')" "no overflow"
  judge "flow.$level.drc" "$violations" "$(awk -v v="$violations" 'BEGIN { print (v == 0) }')" "no router violation"
  judge "flow.$level.setup" "$setup" "$(awk -v v="$setup" 'BEGIN { print (v >= 0) }')" "setup slack not negative"
  judge "flow.$level.hold" "$hold" "$(awk -v v="$hold" 'BEGIN { print (v >= 0) }')" "hold slack not negative"
done

if [ "$misses" -gt 0 ]; then
  echo "check-flow: $misses misses"
  exit 1
fi
echo "check-flow: passed"
