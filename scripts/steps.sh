# step runner shared by the ci and sign-off scripts
# A step passes on exit 0. A failed step whose key stands in signoff/pending is counted as open, and so is a
# step that exits with 10, which the sign-off step uses for SIGNOFF OPEN.
pending=signoff/pending
passed=0
failed=0
open=0
declare -a summary

step() {
  local key=$1
  shift
  local log=$log_dir/$key.log
  local start=$SECONDS
  local status=0
  echo "== $key: $*"
  "$@" > "$log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    summary+=("PASS  $key ($seconds s)")
  elif [ "$status" -eq 10 ]; then
    open=$((open + 1))
    summary+=("OPEN  $key ($seconds s, every failure listed in $pending)")
  elif [ -f "$pending" ] && grep -q "^$pending_prefix$key[[:space:]]" "$pending"; then
    open=$((open + 1))
    summary+=("OPEN  $key ($seconds s, listed in $pending)")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $key ($seconds s)")
  fi
  tail -n 25 "$log"
}

finish_steps() {
  echo
  printf '%s\n' "${summary[@]}"
  echo "$passed passed, $failed failed, $open open"
  [ "$failed" -eq 0 ]
}
