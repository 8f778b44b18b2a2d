#!/bin/bash
# usage: run.sh MODEL DIRECTORY [FAULT EXPECTED [RUMUR OPTION...]]
# with FAULT, the run passes only when the checker reports EXPECTED
set -u

model=$1
directory=$2
fault=${3:-0}
expected=${4:-}
shift $(($# < 4 ? $# : 4))
source_file=$(dirname "$0")/$model.m
limit=300
threads=2

mkdir -p "$directory"
name=$directory/$model
log=$name.log

sed "s/^  FAULT: 0;/  FAULT: $fault;/" "$source_file" > "$name.m"
if [ "$fault" != 0 ] && cmp -s "$source_file" "$name.m"; then
  echo "$model fault $fault: FAIL, the model has no FAULT constant to set"
  exit 1
fi

rumur --quiet --deadlock-detection stuck --pack-state off --threads $threads "$@" --output "$name.c" "$name.m" || {
  echo "$model fault $fault: FAIL, rumur could not generate the checker"
  exit 1
}
cc -O2 -mcx16 -o "$name" "$name.c" -lpthread || {
  echo "$model fault $fault: FAIL, the checker did not compile"
  exit 1
}

timeout $limit "$name" > "$log" 2>&1
status=$?
summary=$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' "$log" | tail -1)

# short trace: the failed property and the fired rules
awk '/error trace for the error:/ { getline; getline; print; next }
     /liveness property .* violated/ { print }
     /^(Startstate|Rule) / { print }' "$log" > "$name.trace"

if [ $status -eq 124 ]; then
  echo "$model fault $fault: FAIL, ran past $limit s"
  exit 1
fi

if [ "$fault" = 0 ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$model: PASS, $summary"
    exit 0
  fi
  echo "$model: FAIL ($(grep -m1 -E 'failed|violated|deadlock|not hit|Assertion|error:' "$log")), see $log"
  exit 1
fi

if [ $status -eq 1 ] && grep -q -F "$expected" "$log"; then
  echo "$model fault $fault: caught, $expected, $summary"
  exit 0
fi
echo "$model fault $fault: FAIL, expected \"$expected\" (exit $status), see $log"
exit 1
