#!/bin/sh
# usage: run_model.sh WORKDIR NAME SOURCE EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error text a variant must stop on
set -eu

work=$1
name=$2
source=$3
expect=$4
shift 4
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

mkdir -p "$work"
cp "$source" "$work/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$work/$name.m"
  if ! grep -q "^  $constant : $value;" "$work/$name.m"; then
    echo "FAIL $name: constant $constant not found in $source"
    exit 1
  fi
done

rumur --quiet --deadlock-detection stuck --threads "$threads" "$work/$name.m" --output "$work/$name.c"
cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$work/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
    echo "PASS $name: ${states:-?} states in $seconds s"
    exit 0
  fi
  echo "FAIL $name: see $work/$name.log"
  grep -A2 "error trace" "$work/$name.log" || true
  exit 1
fi
if [ "$status" -ne 0 ] && grep -q "$expect" "$work/$name.log"; then
  echo "PASS $name: stops on \"$expect\" after ${states:-?} states, trace in $work/$name.log"
  exit 0
fi
echo "FAIL $name: expected \"$expect\", see $work/$name.log"
exit 1
