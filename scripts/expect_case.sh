# Case runner shared by the check tests
# The caller sets prefix, passed and failed before sourcing.

# Run one case and compare its exit code and message
expect() {
  local name=$1 code=$2 message=$3
  shift 3
  local output status
  output=$("$@" 2>&1)
  status=$?
  if [ "$status" = "$code" ] && grep -q -- "$message" <<< "$output"; then
    echo "$prefix: $name ok"
    passed=$((passed + 1))
  else
    echo "$prefix: $name FAILED (exit $status, expected $code and '$message')"
    echo "$output" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}
