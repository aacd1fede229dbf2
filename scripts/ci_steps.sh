#!/bin/bash
# Runs the CI steps in order and prints one line per step. A step that fails
# counts as open, not failed, only when signoff/pending lists its key.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
open=0

listed() {
  [ -f signoff/pending ] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

step() {
  local key=$1
  shift
  local log=build/ci/$key.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $key ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif listed "$key"; then
    echo "OPEN $key ($((SECONDS - start)) s), listed in signoff/pending"
    tail -5 "$log" | sed 's/^/    /'
    open=$((open + 1))
  else
    echo "FAIL $key ($((SECONDS - start)) s)"
    tail -30 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

for target in $(make -s ci-steps); do
  step "$target" make "$target"
done

echo "ci: $open open"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
