# ------------------------------------------------------------------------------
# steps.sh : counted steps of the check and sign-off scripts
# ------------------------------------------------------------------------------

passed=0
failed=0
open=0
summary=()

# A step whose name is a key in signoff/pending is an open item: it still
# runs and prints its misses, but does not fail the checks
pending_reason() {
  [ -f signoff/pending ] && awk -v key="$1" '$1 == key { $1 = ""; print substr($0, 2) }' signoff/pending
}

# Runs one step with its output in $out/NAME.log, and counts it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    summary+=("$(printf '%-24s pass %6d s' "$name" $((SECONDS - start)))")
  else
    local reason
    reason=$(pending_reason "$name")
    if [ -n "$reason" ]; then
      open=$((open + 1))
      summary+=("$(printf '%-24s OPEN %6d s  pending: %s' "$name" $((SECONDS - start)) "$reason")")
    else
      failed=$((failed + 1))
      summary+=("$(printf '%-24s FAIL %6d s' "$name" $((SECONDS - start)))")
    fi
    tail -n 40 "$out/$name.log"
  fi
  echo "${summary[-1]}"
}

finish() {
  echo
  printf '%s\n' "${summary[@]}"
  echo "$open open, listed in signoff/pending"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
