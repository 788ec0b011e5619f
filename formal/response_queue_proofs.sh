#!/bin/bash
# Usage: formal/response_queue_proofs.sh
set -u
out=build/formal/queue
queue=rtl/top/tsa_response_queue.sv
cases=tests/cases/queue_proofs
export PROOF_TIMEOUT=120
export PROOF_STEPS=30
mkdir -p $out
failed=0
passed=0

for tool in yosys timeout diff; do
  if ! command -v $tool > /dev/null; then
    echo "queue-proofs: FAIL: $tool not found"
    exit 1
  fi
done

# EDITED COPIES
# Each edit must rename the module and change the gate enable line alone.
for name in mutant_entry8_offset2 spoiled_entry8_ungated; do
  sed -f $cases/$name.sed $queue > $out/$name.sv
  removed=$(diff $queue $out/$name.sv | grep -c '^<')
  added=$(diff $queue $out/$name.sv | grep '^>')
  if [ "$removed" -ne 2 ] || [ "$(grep -c 'module tsa_response_queue_mutant (' <<< "$added")" -ne 1 ] \
    || [ "$(grep -c '\.enable .*index == 8' <<< "$added")" -ne 1 ]; then
    echo "queue-proofs: FAIL: $cases/$name.sed did not change exactly the module line and the gate enable of $queue"
    exit 1
  fi
done

# Prints the verdict of one run from its log
prove() {
  local name=$1
  local copy=$2
  local check=$3
  local log=$out/$name.log
  local start=$SECONDS
  QUEUE_COPY=$out/$copy.sv QUEUE_CHECK=$check TMPDIR=/tmp timeout 600 \
    yosys -c formal/response_queue_equiv.tcl > $log 2>&1
  local status=$?
  local time=$((SECONDS - start))
  if grep -q 'Interrupted SAT solver: TIMEOUT!' $log; then
    echo "FAIL: undecided, a SAT call ran past $PROOF_TIMEOUT s (see $log)"
  elif [ $status -ne 0 ]; then
    echo "FAIL: yosys error or time-out (see $log)"
  elif grep -q '^SAT temporal induction proof finished - model found for base case: FAIL!$' $log; then
    local trace
    trace=$(awk '/model found for base case: FAIL!/ { found = 1 }
      found && $1 ~ /^[0-9]+$/ { step = $1; value[$2] = $4 }
      END { printf "%s steps, last step: entry 8 %s in the original and %s in the copy, port word %s and %s, taken %s",
        step, value["\\gold.g_entry[8].stored"], value["\\gate.g_entry[8].stored"],
        value["\\gold_data"], value["\\gate_data"], value["\\gold_taken"] }' $log)
    echo "FAIL: counterexample of $trace, in $time s (see $log)"
  elif grep -q '^Reached maximum number of time steps' $log; then
    echo "FAIL: undecided after $PROOF_STEPS steps (see $log)"
  elif [ "$(grep -c '^Induction step proven: SUCCESS!$' $log)" -ne 1 ]; then
    echo "FAIL: no verdict in the log (see $log)"
  else
    local length
    length=$(grep -c '^\*\* Trying induction with length' $log)
    echo "PASS, induction length $length, in $time s"
  fi
}

report() {
  echo "queue-proofs $1: $2"
  if [[ $2 == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=1
  fi
}

# Reports a run that must end in a counterexample
reject() {
  if [[ $2 == "FAIL: counterexample "* ]]; then
    report "$1" "PASS, rejected by a ${2#FAIL: }"
  else
    report "$1" "FAIL: not rejected, $2"
  fi
}

# RUNS
# The bounded search on the spoiled copy is the longest run, so it runs beside
# the others on a second thread.
prove spoiled_transfer spoiled_entry8_ungated transfer > $out/spoiled_transfer.verdict &
transfer=$!
mutant=$(prove mutant mutant_entry8_offset2 proof)
spoiled=$(prove spoiled spoiled_entry8_ungated proof)
wait $transfer

# MUTANT
report "mutant equivalence" "$mutant"

# SPOILED COPY
# The spoiled copy loads entry 8 at the mutant's offsets even while the entry
# is occupied. Both runs must end in a counterexample for the step to pass.
reject "spoiled copy" "$spoiled"
reject "spoiled copy, word taken" "$(cat $out/spoiled_transfer.verdict)"

# SUMMARY
if [ $failed -eq 0 ]; then
  echo "queue-proofs: PASS ($passed of 3)"
else
  echo "queue-proofs: FAIL ($passed of 3 passed)"
fi
exit $failed
