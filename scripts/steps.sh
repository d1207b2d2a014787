# Steps that CI and the sign-off run share: each is counted, none stops the rest

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== step: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== step: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== step: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Require a signoff verdict line that is not a failure
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    return 1
  fi
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log"
}

# Print the count and fail if any step failed
summary() {
  local name=$1
  echo "$name summary: ${failures[*]:-no failures}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
