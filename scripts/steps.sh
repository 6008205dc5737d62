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

# steps side by side
# start_step runs a step in the background with its own log, and finish_step waits for it and
# reports it as step does. The status file is written only once the command has ended, so a
# step whose shell dies before that fails.
declare -A step_pids step_starts step_commands

start_step() {
  local name=$1
  shift
  rm -f "$LOGS/$name.status"
  step_starts[$name]=$SECONDS
  step_commands[$name]="$*"
  (
    current=$name
    start=$SECONDS
    "$@" >"$LOGS/$name.log" 2>&1
    echo "$? $((SECONDS - start))" >"$LOGS/$name.status"
  ) </dev/null &
  step_pids[$name]=$!
}

finish_step() {
  local name status seconds
  for name in "$@"; do
    if [ -z "${step_pids[$name]:-}" ]; then
      skip_step "$name" "never started"
      continue
    fi
    wait "${step_pids[$name]}"
    echo "== $name: ${step_commands[$name]}"
    if ! read -r status seconds 2>/dev/null <"$LOGS/$name.status"; then
      status=1
      seconds=$((SECONDS - step_starts[$name]))
      echo "the step ended without an exit status" >>"$LOGS/$name.log"
    fi
    report "$name" "$status" "$seconds"
  done
}

# a step that can't run because an earlier one failed counts as failed
skip_step() {
  local name=$1 cause=$2
  echo "== $name: not run"
  echo "not run: $cause" >"$LOGS/$name.log"
  report "$name" 1 0
}

failed_step() {
  [[ " ${failed_steps[*]} " == *" $1 "* ]]
}
