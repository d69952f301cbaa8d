# Verdict comparison shared by the crossing and reset path check tests
# The caller sets check_name and check_command (an array) and keeps the passed and failed counts.

# Run the checker and compare its verdict and message with the expected ones
expect() {
  local label="$1" verdict="$2" pattern="$3"
  shift 3
  local output status
  output=$("${check_command[@]}" "$@" 2>&1)
  status=$?
  if { [ "$verdict" = pass ] && [ $status -eq 0 ]; } || { [ "$verdict" = fail ] && [ $status -ne 0 ]; }; then
    if [ -z "$pattern" ] || grep -q -- "$pattern" <<< "$output"; then
      echo "$check_name: ok   $label"
      passed=$((passed + 1))
      return
    fi
  fi
  echo "$check_name: FAIL $label (exit $status, expected $verdict${pattern:+ with '$pattern'})"
  sed 's/^/    /' <<< "$output" | tail -8
  failed=$((failed + 1))
}
