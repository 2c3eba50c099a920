#!/bin/bash
# murphi_run.sh NAME MODEL EXPECT [CONST=VALUE ...]
# EXPECT is "pass", or text of the assertion the run must fail on.
set -u
name=$1
model=$2
expect=$3
shift 3
build=${BUILD:-build/model}
mkdir -p "$build"

cp "$model" "$build/$name.m"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $key: [A-Za-z0-9_]*;/  $key: $value;/" "$build/$name.m"
  if ! grep -q "^  $key: $value;" "$build/$name.m"; then
    echo "$name: no constant $key in $model"
    exit 2
  fi
done

rumur --threads "${THREADS:-2}" --output "$build/$name.c" "$build/$name.m" || exit 2
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 2

start=$(date +%s)
timeout "${LIMIT:-300}" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
sed -i 's/\x1b\[[0-9;]*m//g' "$build/$name.log"
states=$(grep -oE "[0-9]+ states, [0-9]+ rules fired" "$build/$name.log" | tail -1)
message=$(grep -m1 -E "Assertion failed|Invariant|liveness|deadlock|out-of-range|undefined" "$build/$name.log" | sed 's/^\s*//')

if [ "$status" = 124 ]; then
  echo "FAIL $name: cut at ${LIMIT:-300} s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if grep -q "No error found" "$build/$name.log"; then
    echo "PASS $name: $states, $seconds s"
    exit 0
  fi
  echo "FAIL $name: $message"
  exit 1
fi
if grep -q "$expect" "$build/$name.log"; then
  echo "PASS $name (counterexample as expected): $states, $seconds s, $(grep -c '^Rule' "$build/$name.log") steps"
  exit 0
fi
echo "FAIL $name: expected '$expect', got: ${message:-no error}"
exit 1
