mkdir -p "$STEP_LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$STEP_LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 15 "$STEP_LOGS/$name.log"
  fi
}

finish() {
  if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
