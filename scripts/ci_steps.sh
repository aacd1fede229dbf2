#!/bin/bash
# CI steps, or with the argument signoff the whole sign-off run, in lanes side by side
set -uo pipefail
cd "$(dirname "$0")/.."

sequence=${1:-ci}
# the grade that make was called with (GRADE=1450 builds the 1.45 GHz grade)
grade=${BFC_GRADE:-1350}
case $sequence in
  ci)
    log_dir=${BFC_BUILD:-build}/ci
    needed="function function-bank bank bank-checks top top-equiv top-checks grade-1450"
    ;;
  signoff)
    log_dir=${BFC_BUILD:-build}/signoff-all
    needed="build levels project"
    ;;
  *) echo "usage: $0 [ci|signoff]"; exit 2 ;;
esac

# Under make -n each step only lists its commands.
flags=${MAKEFLAGS:-}
flags=${flags%% *}
dry_run=false
if [[ $flags != -* && $flags == *n* ]]; then
  dry_run=true
  log_dir=$(mktemp -d)
fi
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Lanes come from the Makefile, a line each (NAME: STEP STEP ...). A step is a
# make target, written KEY=TARGET where its key in signoff/pending differs.
declare -A lanes
lane_order=()
while read -r name keys; do
  name=${name%:}
  lanes[$name]=$keys
  lane_order+=("$name")
done < <(MAKEFLAGS= make -s GRADE="$grade" "$sequence-steps")
for name in $needed; do
  if [ -z "${lanes[$name]:-}" ]; then
    echo "FAIL $sequence: make $sequence-steps gives no lane $name"
    exit 1
  fi
done

listed() {
  [ -f signoff/pending ] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

# the sign-off report lines, e.g. "OPEN bfc_top:slack"
check_lines() {
  grep -E '^(PASS|OPEN|FAIL|N/A) +[^ :]+:[^ ]+' "$1"
}

# the lines of the checks that did not pass, each with its items below it
check_failures() {
  awk '/^(PASS|OPEN|FAIL|N\/A) +[^ :]+:[^ ]+/ { shown = ($1 == "FAIL" || $1 == "OPEN") }
       shown && (/^ / || /^(OPEN|FAIL) /) { print }' "$1"
}

record() {
  echo "$2" > "$log_dir/$1.result"
}

# A failed step is open when signoff/pending lists its key. A sign-off step
# prints a line per check, and is open when the sign-off command found every
# failed check listed as NAME:CHECK; the step's own key is not looked up then.
step() {
  local key=${1%%=*}
  local target=${1#*=}
  local log=$log_dir/$key.log
  local start=$SECONDS
  if $dry_run; then
    echo "== $key: make $target"
    make GRADE="$grade" "$target"
    record "$key" PASS
    return 0
  fi
  make GRADE="$grade" "$target" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local checks
  checks=$(check_lines "$log")
  local open_keys
  open_keys=$(grep -oE '^OPEN +[^ ]+' <<< "$checks" | awk '{print $2}' | paste -sd ' ')
  local message
  if [ $status -eq 0 ] && [ -z "$open_keys" ]; then
    message="PASS $key ($seconds s)"
    record "$key" PASS
  elif [ $status -eq 0 ]; then
    message="OPEN $key ($seconds s): $open_keys, listed in signoff/pending"$'\n'$(check_failures "$log" | sed 's/^/    /')
    record "$key" OPEN
  elif [ -z "$checks" ] && listed "$key"; then
    message="OPEN $key ($seconds s), listed in signoff/pending"$'\n'$(tail -5 "$log" | sed 's/^/    /')
    record "$key" OPEN
  elif [ -n "$checks" ]; then
    message="FAIL $key ($seconds s)"$'\n'$(check_failures "$log" | sed 's/^/    /')
    record "$key" FAIL
  else
    message="FAIL $key ($seconds s)"$'\n'$(tail -30 "$log" | sed 's/^/    /')
    record "$key" FAIL
  fi
  printf '%s\n' "$message"
  [ "$(cat "$log_dir/$key.result")" != FAIL ]
}

skip() {
  local reason=$1
  shift
  local entry
  for entry in "$@"; do
    echo "FAIL ${entry%%=*} (not run: $reason)"
    record "${entry%%=*}" FAIL
  done
}

# A chain stops at its first failed step, since each step builds on the last.
chain() {
  local entries=(${lanes[$1]})
  local index
  for index in "${!entries[@]}"; do
    if ! step "${entries[$index]}"; then
      skip "${entries[$index]%%=*} failed" "${entries[@]:$((index + 1))}"
      return 1
    fi
  done
}

# The steps of a set run one after the other, whatever the others gave.
set_of() {
  local entry
  local status=0
  for entry in ${lanes[$1]}; do
    step "$entry" || status=1
  done
  return $status
}

# a lane beside the others, or in turn under make -n
beside() {
  if $dry_run; then
    "$@"
  else
    "$@" &
  fi
}

case $sequence in
  ci)
    beside set_of function
    beside set_of function-bank
    beside chain grade-1450
    if chain bank; then
      beside set_of bank-checks
      if chain top; then
        beside set_of top-equiv
        set_of top-checks
      else
        skip "lane top failed" ${lanes[top-equiv]} ${lanes[top-checks]}
      fi
    else
      skip "lane bank failed" ${lanes[bank-checks]} ${lanes[top]} ${lanes[top-equiv]} ${lanes[top-checks]}
    fi
    wait
    ;;
  signoff)
    if chain build; then
      set_of levels
      set_of project
    else
      skip "lane build failed" ${lanes[levels]} ${lanes[project]}
    fi
    ;;
esac

if $dry_run; then
  echo "$sequence: dry run, nothing was checked"
  exit 0
fi

passed=0
failed=0
open=0
for lane in "${lane_order[@]}"; do
  for entry in ${lanes[$lane]}; do
    case $(cat "$log_dir/${entry%%=*}.result" 2>/dev/null) in
      PASS) passed=$((passed + 1)) ;;
      OPEN) open=$((open + 1)) ;;
      *) failed=$((failed + 1)) ;;
    esac
  done
done

echo "$sequence: $open open"
echo "$sequence: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
