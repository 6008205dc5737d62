# step runner of the landing check and the sign-off run; each step's log goes to $LOGS
passed=0
failed=0
failed_steps=()

report() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "   passed in $seconds s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "   FAILED in $seconds s, last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/   | /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  current=$name
  echo "== $name: $*"
  "$@" >"$LOGS/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# a signoff verdict other than PASS, OPEN or PARTIAL fails the step
verdict() {
  local status=$1 log=$2
  local line
  line=$(grep -aoE "SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -n 1)
  echo "verdict: ${line:-none}"
  [ "$status" -eq 0 ] && [ -n "$line" ] && [ "$line" != "SIGNOFF FAIL" ] && [ "$line" != "SIGNOFF ERROR" ]
}

signoff_step() {
  signoff run "$@"
  verdict $? "$LOGS/$current.log"
}

summary() {
  if [ $failed -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
}
