#!/bin/sh
# ---------------------------------------------------------------------------
# run_model.sh    Build and check one Murphi model run
# ---------------------------------------------------------------------------
#
# run_model.sh [-e MESSAGE] NAME SOURCE DEADLOCK [CONSTANT=VALUE ...]
#
# Without -e the run passes when the verifier finds no error. With -e it is a
# fault run and passes only when the verifier reports MESSAGE.

set -u

expect=""
if [ "$1" = "-e" ]; then
  expect=$2
  shift 2
fi
name=$1
source=$2
deadlock=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
work=$build/$name

fail() {
  echo "FAIL  $name: $*"
  exit 1
}

# tools
command -v rumur >/dev/null 2>&1 || fail "rumur not found (Debian package rumur)"
command -v cc >/dev/null 2>&1 || fail "cc not found"
[ -f "$source" ] || fail "no model $source"

# model with the run's constants
mkdir -p "$work" || fail "cannot create $work"
cp "$source" "$work/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  count=$(grep -c "^  $constant: *[0-9]*;" "$work/$name.m")
  [ "$count" = 1 ] || fail "constant $constant not found once in $source"
  sed -i "s/^\(  $constant: *\)[0-9]*;/\1$value;/" "$work/$name.m"
done

# Fault runs use one thread, so the trace is the shortest one.
[ -n "$expect" ] && threads=1

# verifier
rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
      --output "$work/$name.c" "$work/$name.m" > "$work/rumur.log" 2>&1 \
  || fail "rumur failed, see $work/rumur.log"
cc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c" > "$work/cc.log" 2>&1 \
  || fail "compile failed, see $work/cc.log"

start=$(date +%s)
timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "no result within $limit s"

states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
[ -n "$states" ] || fail "no state count in $work/$name.log (exit $status)"

# short trace: the error and the rules fired
{ grep -A2 'error trace for the error' "$work/$name.log" | sed -n 3p
  grep 'liveness property .* violated' "$work/$name.log"
} > "$work/$name.trace"
grep -E '^(Startstate|Rule) ' "$work/$name.log" | sed 's/ fired\.$//' >> "$work/$name.trace"

if [ -z "$expect" ]; then
  [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.log" \
    || fail "error found, see $work/$name.trace"
  echo "PASS  $name: $states (${seconds} s)"
else
  [ $status -ne 0 ] || fail "no error found, the fault went unseen ($states)"
  grep -q "$expect" "$work/$name.trace" \
    || fail "other error than \"$expect\", see $work/$name.trace"
  echo "PASS  $name: fails as expected with \"$expect\" after $(($(wc -l < "$work/$name.trace") - 2)) steps"
fi
