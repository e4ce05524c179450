# step runner shared by the CI and sign-off sequences; the caller sets $out
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo ok >"$out/$name.status"
    echo "ok   $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo FAIL >"$out/$name.status"
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 30 "$out/$name.log"
  fi
}

# a run passes when the command ends with one of the given verdicts
signoff_verdict() {
  local log=$1
  local verdicts=$2
  shift 2
  signoff run "$@" | tee "$log.out"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return "$status"
  tail -n 1 "$log.out" | grep -Eq "SIGNOFF ($verdicts)"
}

summary() {
  [ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
