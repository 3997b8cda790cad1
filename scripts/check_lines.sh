# One line per check and a summary, shared by the CI and sign-off scripts.
# CHECK_DIR names the folder for each check's log and result.

check() {
  local name=$1
  shift
  local log=$CHECK_DIR/$name.log
  local start=$SECONDS
  local status=0
  "$@" >"$log" 2>&1 || status=1
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name  ($((SECONDS - start)) s)" > "$CHECK_DIR/$name.result"
  else
    echo "FAIL  $name  ($((SECONDS - start)) s), see $log" > "$CHECK_DIR/$name.result"
  fi
  cat "$CHECK_DIR/$name.result"
  return "$status"
}

# a check that a failed one before it keeps from running
not_run() {
  local name=$1
  echo "not run: $2" > "$CHECK_DIR/$name.log"
  echo "FAIL  $name  (not run: $2), see $CHECK_DIR/$name.log" > "$CHECK_DIR/$name.result"
  cat "$CHECK_DIR/$name.result"
}

summary() {
  local passed failed result
  passed=$(cat "$CHECK_DIR"/*.result | grep -c '^PASS')
  failed=$(cat "$CHECK_DIR"/*.result | grep -c '^FAIL')
  for result in "$CHECK_DIR"/*.result; do
    if grep -q '^FAIL' "$result"; then
      echo "== end of $CHECK_DIR/$(basename "$result" .result).log"
      tail -n 25 "$CHECK_DIR/$(basename "$result" .result).log"
    fi
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
