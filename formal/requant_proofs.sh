#!/bin/bash
# Usage: formal/requant_proofs.sh
set -u
out=build/formal
requantizer=rtl/top/tsa_requantizer.sv
export PROOF_TIMEOUT=60
mkdir -p $out/spoiled
failed=0
passed=0

for tool in yosys timeout diff; do
  if ! command -v $tool > /dev/null; then
    echo "requant-proofs: FAIL: $tool not found"
    exit 1
  fi
done

# Prints the verdict of one proof script on one requantizer, from the log
prove() {
  local name=$1
  local script=$2
  local file=$3
  local expected=$4
  local log=$out/$name.log
  REQUANTIZER=$file timeout 600 yosys -c $script > $log 2>&1
  local status=$?
  local proven
  proven=$(grep -c '^SAT proof finished - no model found: SUCCESS!$' $log)
  if grep -q 'Interrupted SAT solver: TIMEOUT!' $log; then
    echo "FAIL: undecided within $PROOF_TIMEOUT s (see $log)"
  elif grep -q '^SAT proof finished - model found: FAIL!$' $log; then
    local inputs
    inputs=$(awk '$1 == "\\in_value" { value = $2 } $1 == "\\in_shift" { shift = $2 }
      $1 == "\\in_saturate" { saturate = $2 }
      END { printf "value %s, shift %s, saturate %s", value, shift, saturate }' $log)
    echo "FAIL: counterexample at $inputs (see $log)"
  elif [ $status -ne 0 ]; then
    echo "FAIL: yosys error or time-out (see $log)"
  elif [ $proven -ne $expected ]; then
    echo "FAIL: $proven of $expected SAT proofs succeeded (see $log)"
  else
    echo PASS
  fi
}

report() {
  echo "requant-proofs $1: $2"
  if [[ $2 == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=1
  fi
}

# Reports a proof on the spoiled copy, which must end in a counterexample
reject() {
  local verdict
  verdict=$(prove $2 $3 $spoiled 0)
  if [[ $verdict == "FAIL: counterexample at "* ]]; then
    report "$1" "PASS, rejected by a ${verdict#FAIL: }"
  else
    report "$1" "FAIL: not rejected, $verdict"
  fi
}

# GOOD REQUANTIZER
report "release 1.0" "$(prove release formal/requant_release.tcl $requantizer 2)"
report rounding "$(prove rounding formal/requant_rounding.tcl $requantizer 1)"

# SPOILED REQUANTIZER
# A negative tie rounds up as a positive one does. Both proofs must find a
# counterexample for the step to pass.
spoiled=$out/spoiled/tsa_requantizer.sv
sed 's/^\( *\)assign round_up = half && (!value\[31\] || sticky);$/\1assign round_up = half;/' \
  $requantizer > $spoiled
edit=$(diff $requantizer $spoiled | grep '^[<>]' | sed 's/^\([<>]\) */\1 /')
if [ "$edit" != $'< assign round_up = half && (!value[31] || sticky);\n> assign round_up = half;' ]; then
  report "spoiled copy" "FAIL: the edit did not change exactly the round_up line of $requantizer"
else
  reject "release 1.0 spoiled" release_spoiled formal/requant_release.tcl
  reject "rounding spoiled" rounding_spoiled formal/requant_rounding.tcl
fi

# SUMMARY
if [ $failed -eq 0 ]; then
  echo "requant-proofs: PASS ($passed of 4)"
else
  echo "requant-proofs: FAIL ($passed of 4 passed)"
fi
exit $failed
