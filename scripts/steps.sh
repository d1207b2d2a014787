# Steps that CI and the sign-off run share: each is counted, none stops the rest

passed=0
failed=0
failures=()
open_steps=()

# Run one step and count it; a step that passes with an item open on a pending row
# prints an OPEN verdict line, and the summary lists it
step() {
  local name=$1
  shift
  echo "=== step: $name"
  local start=$SECONDS
  local output
  output=$(mktemp)
  if "$@" 2>&1 | tee "$output"; then
    passed=$((passed + 1))
    if grep -qE '^(SIGNOFF (OPEN|PARTIAL)|check_[a-z_]+: .*OPEN)' "$output"; then
      open_steps+=("$name")
      echo "=== step: $name passed with items open in $((SECONDS - start)) s"
    else
      echo "=== step: $name passed in $((SECONDS - start)) s"
    fi
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== step: $name FAILED in $((SECONDS - start)) s"
  fi
  rm -f "$output"
}

# Run signoff and require a verdict line among the given ones
signoff_verdict() {
  local log=$1 verdicts=$2
  shift 2
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    return 1
  fi
  grep -q "^SIGNOFF \($verdicts\)" "$log"
}

# Accept an open or partial level, as CI does for groups that wait on pending rows
signoff_step() {
  local log=$1
  shift
  signoff_verdict "$log" 'PASS\|OPEN\|PARTIAL' "$@"
}

# Accept only SIGNOFF PASS, as the sign-off run does
signoff_pass_step() {
  local log=$1
  shift
  signoff_verdict "$log" 'PASS' "$@"
}

# Print the count and fail if any step failed
summary() {
  local name=$1
  echo "$name summary: ${failures[*]:-no failures}"
  echo "open on pending rows: ${open_steps[*]:-none}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
