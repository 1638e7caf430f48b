#!/usr/bin/env bash
# Catfish-SF model check run
#
# check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must stop on.

set -u

name=$1
model=$2
expect=$3
shift 3

build=${BUILD:-build/model}
threads=${THREADS:-2}
limit=${LIMIT:-300}
mkdir -p "$build"

# set the size and variant constants
source=$build/$name.m
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source"; then
    echo "FAIL $name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
done

# generate and compile the verifier
echo "build $name ($*)"
if ! rumur --threads "$threads" --pack-state off --colour off \
       --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
  cat "$build/$name.rumur.log"
  echo "FAIL $name: rumur"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
  cat "$build/$name.cc.log"
  echo "FAIL $name: cc"
  exit 1
fi

# run it under the time limit
echo "run $name"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)
found=$(sed -n '/error trace for the error/{n;n;p;q}' "$build/$name.log" | sed 's/^[[:space:]]*//')
grep 'not hit' "$build/$name.log"

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: time limit of $limit s reached"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
    echo "FAIL $name: exit $status, \"$found\", see $build/$name.log"
    exit 1
  fi
  echo "PASS $name: $states in $seconds s"
else
  if [ "$status" -eq 0 ]; then
    echo "FAIL $name: no counterexample, expected \"$expect\""
    exit 1
  fi
  if [[ "$found" != *"$expect"* ]]; then
    echo "FAIL $name: stopped on \"$found\", expected \"$expect\", see $build/$name.log"
    exit 1
  fi
  echo "PASS $name: counterexample \"$found\" after $states in $seconds s"
fi
