#!/bin/bash
# Usage: formal/result_bound_proofs.sh
set -u
out=build/formal/bound
fifo=rtl/top/tsa_result_fifo.sv
cases=tests/cases/bound_proofs
export BOUND_ROOT=$PWD
export PROOF_TIMEOUT=300
mkdir -p $out
failed=0
passed=0

for tool in yosys timeout diff; do
  if ! command -v $tool > /dev/null; then
    echo "bound-proofs: FAIL: $tool not found"
    exit 1
  fi
done

# The harness repeats the lines of the result path and the tile that carry
# room back to the drain, so each must still stand in the RTL as written.
for line in 'drain_ready <= queue_room & buffer_room & {4{!egress_stall}};:rtl/top/tsa_result_path.sv' \
  'sum_valid <= pop\[0\];:rtl/top/tsa_result_path.sv' 'phase_valid <= pop\[2\] && !split_pop;:rtl/top/tsa_result_path.sv' \
  'array_hold <= !drain_ready;:rtl/tile/tsa_tile_sequencer.sv' 'assign beat_send = shadow_full & !array_hold;:rtl/tile/tsa_tile_drain.sv' \
  'drain_valid <= beat_send;:rtl/tile/tsa_tile_drain.sv' \
  '\.DEPTH (7)    // four for the ready loop, three for a head start:rtl/top/tsa_result_path.sv'; do
  if ! grep -q "^ *${line%%:*}\$" ${line#*:}; then
    echo "bound-proofs: FAIL: ${line#*:} no longer has the line '${line%%:*}' that the harness repeats"
    exit 1
  fi
done

# SPOILED COPY
# The edit must change the watermark and the kind FIFO depth alone.
name=watermark_thirty_tiles
sed -f $cases/$name.sed $fifo > $out/$name.sv
if [ "$(diff $fifo $out/$name.sv | grep -c '^<')" -ne 2 ] \
  || [ "$(diff $fifo $out/$name.sv | grep -c -e '^> *parameter int TILE_LIMIT = 30 ' -e '^> *localparam int TILE_DEPTH = 16;$')" -ne 2 ]; then
  echo "bound-proofs: FAIL: $cases/$name.sed did not change exactly TILE_LIMIT and TILE_DEPTH of $fifo"
  exit 1
fi

# Prints the verdict of one run from its log
prove() {
  local log=$out/$1.log
  local start=$SECONDS
  BOUND_FIFO=$PWD/$2 BOUND_STAGED=$3 PROOF_STEPS=$4 TMPDIR=/tmp timeout 900 \
    yosys -c formal/result_bound.tcl > $log 2>&1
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
      END { printf "%s steps, last step: %s output tiles, %s words, beat %s next",
        step, value["\\u_fifo.tile_count"], value["\\u_fifo.stored_words"], value["\\next_index"] }' $log)
    echo "FAIL: counterexample of $trace, in $time s (see $log)"
  elif grep -q '^Reached maximum number of time steps' $log; then
    echo "FAIL: undecided after $4 steps (see $log)"
  elif [ "$(grep -c '^Induction step proven: SUCCESS!$' $log)" -ne 1 ]; then
    echo "FAIL: no verdict in the log (see $log)"
  else
    local length
    length=$(grep -c '^\*\* Trying induction with length' $log)
    echo "PASS, induction length $length, in $time s"
  fi
}

report() {
  echo "bound-proofs $1: $2"
  if [[ $2 == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=1
  fi
}

# RUNS
report "lanes 1 and 3" "$(prove direct $fifo 0 4)"
report "lanes 0 and 2" "$(prove staged $fifo 1 4)"

# The spoiled copy must not be proven. A trace past its watermark needs about
# 195 steps, which no search here reached in 20 minutes, so the copy is
# rejected by the induction failing to close rather than by a trace.
verdict=$(prove spoiled $out/$name.sv 0 4)
if [[ $verdict == "FAIL: undecided after "* || $verdict == "FAIL: counterexample "* ]]; then
  report "spoiled copy" "PASS, not proven: ${verdict#FAIL: }"
else
  report "spoiled copy" "FAIL: not rejected by the induction, $verdict"
fi

# SUMMARY
if [ $failed -eq 0 ]; then
  echo "bound-proofs: PASS ($passed of 3)"
else
  echo "bound-proofs: FAIL ($passed of 3 passed)"
fi
exit $failed
