#!/bin/bash
# Usage: formal/fill_proofs.sh [root holding rtl/tile and eco/a1_rtl.patch, default .]
set -u
root=${1:-.}
out=build/formal/fill
cases=tests/cases/fill_proofs
export PROOF_TIMEOUT=60
export PROOF_STEPS=30
failed=0
passed=0

for tool in yosys timeout diff patch; do
  if ! command -v $tool > /dev/null; then
    echo "fill-proofs: FAIL: $tool not found"
    exit 1
  fi
done

# REVISIONS
# A1 is the tile RTL with the committed ECO patch applied to a copy.
rm -rf $out
mkdir -p $out/a0/rtl/tile $out/a1/rtl/tile
cp $root/rtl/tile/tsa_tile_fill_queue.sv $root/rtl/tile/tsa_tile_sequencer.sv $out/a0/rtl/tile/
cp $root/rtl/tile/*.sv $out/a1/rtl/tile/
if ! patch -d $out/a1 -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
  < $root/eco/a1_rtl.patch > $out/a1_patch.log 2>&1; then
  echo "fill-proofs: FAIL: $root/eco/a1_rtl.patch does not apply (see $out/a1_patch.log)"
  exit 1
fi

# SPOILED COPIES
# Each edit must change its one line alone, in both revisions.
spoil() {
  local name=$1
  local file=$2
  local line=$3
  for revision in a0 a1; do
    mkdir -p $out/${name}_$revision
    cp $out/$revision/rtl/tile/*.sv $out/${name}_$revision/
    sed -f $cases/$name.sed $out/$revision/rtl/tile/$file > $out/${name}_$revision/$file
    if [ "$(diff $out/$revision/rtl/tile/$file $out/${name}_$revision/$file | grep -c '^<')" -ne 1 ] \
      || [ "$(diff $out/$revision/rtl/tile/$file $out/${name}_$revision/$file | grep -c -e "^> $line")" -ne 1 ]; then
      echo "fill-proofs: FAIL: $cases/$name.sed did not change exactly one line of $file in ${revision^^}"
      exit 1
    fi
  done
}

spoil watermark_three_strips tsa_tile_fill_queue.sv " *fill_ready <= strips_[a-z]* <= 3'd3;\$"
spoil grant_yields_to_command tsa_tile_sequencer.sv " *assign fill_slot = phase_odd & !command_valid[ |;]"

# Prints the verdict of one run from its log
prove() {
  local log=$out/$1.log
  local start=$SECONDS
  FILL_SOURCE=$2 FILL_REVISION=$3 FILL_LIMIT=$4 TMPDIR=/tmp timeout 300 \
    yosys -c formal/fill_bound.tcl > $log 2>&1
  local status=$?
  local time=$((SECONDS - start))
  if grep -q 'Interrupted SAT solver: TIMEOUT!' $log; then
    echo "FAIL: undecided, a SAT call ran past $PROOF_TIMEOUT s (see $log)"
  elif [ $status -ne 0 ]; then
    echo "FAIL: yosys error or time-out (see $log)"
  elif grep -q '^SAT temporal induction proof finished - model found for base case: FAIL!$' $log; then
    local trace
    trace=$(awk '/model found for base case: FAIL!/ { found = 1 }
      found && $1 ~ /^[0-9]+$/ { step = $1; value[$2] = $3 }
      END { printf "%s steps, last step: %s strips owed, %s queued, input register %s, strip on the pins %s, head write %s",
        step, value["\\strips_owed"], value["\\u_queue.queue_count"], value["\\u_queue.input_valid"],
        value["\\u_queue.fill_valid"], value["\\fill_write"] }' $log)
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
  echo "fill-proofs $1: $2"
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
# The bound of three strips is proven, and a limit of two is reached, so the
# bound is exact. Each spoiled copy must give a counterexample trace.
for revision in A0 A1; do
  lower=${revision,,}
  report "$revision bound" "$(prove bound_$lower $out/$lower/rtl/tile $revision 3)"
  reject "$revision two strips exceeded" "$(prove reach_$lower $out/$lower/rtl/tile $revision 2)"
  for name in watermark_three_strips grant_yields_to_command; do
    reject "$revision spoiled $name" "$(prove ${name}_$lower $out/${name}_$lower $revision 3)"
  done
done

# SUMMARY
if [ $failed -eq 0 ]; then
  echo "fill-proofs: PASS ($passed of 8)"
else
  echo "fill-proofs: FAIL ($passed of 8 passed)"
fi
exit $failed
