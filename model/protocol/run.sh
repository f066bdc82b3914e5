#!/bin/sh
# Usage: run.sh BUILD_DIR NAME MODEL "CONSTANT=VALUE ..." EXPECTED
# EXPECTED is "pass", or the text of the error that the run must stop at.
set -u

build=$1
name=$2
source=$3
settings=$4
expected=$5
threads=${MODEL_THREADS:-4}
if [ "$expected" != pass ]; then
  threads=1                       # one thread gives the shortest trace, always the same
fi
limit=${MODEL_TIMEOUT:-300}
summary=$build/summary.txt

fail() {
  printf '%-30s FAIL  %s\n' "$name" "$1" | tee -a "$summary"
  exit 1
}

command -v rumur > /dev/null || fail "rumur not found (Debian package rumur)"
command -v "${CC:-gcc}" > /dev/null || fail "${CC:-gcc} not found"
mkdir -p "$build"

# CONSTANTS
cp "$source" "$build/$name.m" || fail "cannot copy $source"
for setting in $settings; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant : [^;]*;" "$build/$name.m" || fail "no constant $constant in $source"
  sed -i "s/^  $constant : [^;]*;/  $constant : $value;/" "$build/$name.m"
  grep -q "^  $constant : $value;" "$build/$name.m" || fail "constant $constant not set"
done

# VERIFIER
rumur --quiet --threads "$threads" --output "$build/$name.c" "$build/$name.m" \
  || fail "rumur could not generate the verifier"
"${CC:-gcc}" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  || fail "the verifier did not compile"

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# RESULT
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1 states, \2 rules/p' "$build/$name.log" | tail -n 1)
error=$(grep -m 1 -E 'Assertion failed|invariant .* failed|liveness property .* violated|deadlock|read of undefined|out-of-range' "$build/$name.log" \
  | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  fail "no verdict within $limit s"
elif [ -z "$states" ]; then
  fail "no state count in $build/$name.log (exit status $status)"
elif [ "$expected" = pass ]; then
  if [ "$status" -ne 0 ] || [ -n "$error" ] || ! grep -q 'No error found' "$build/$name.log"; then
    fail "unexpected result: ${error:-exit status $status}"
  fi
  verdict="no error"
else
  if [ "$status" -eq 0 ] || ! printf '%s\n' "$error" | grep -qF "$expected"; then
    fail "expected \"$expected\", got: ${error:-no error}"
  fi
  verdict="counterexample: $expected"
fi

printf '%-30s PASS  %s, %s s, %s\n' "$name" "$states" "$seconds" "$verdict" | tee -a "$summary"
