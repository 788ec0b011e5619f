#!/bin/bash
# Usage: scripts/run_bad_cases.sh TILE_BUILD OUTPUT
# A case passes only when its check fails on the item that the case spoils.
set -u
tile=$1
out=$2
cases=tests/cases
good=$tile/4_1_global.odb
sdc=constraints/tsa_tile.sdc
flow=$(ls flow/tile/*.tcl)
mkdir -p $out/reports
passed=0
failed=0

result() {
  if [ $1 = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$1 $2"
}

ci_check() {
  BUILD=$tile REPORT_DIR=$out/reports SIGNOFF_MODE=func SDC_FILE=$1 CHECK_DB=$2 \
    openroad -no_init -no_splash -exit flow/tile/ci_check.tcl
}

floorplan_check() {
  CHECK_LEVEL=tsa_tile CHECK_DB=$1 CHECK_FLOORPLAN_DB=$tile/2_floorplan.odb CHECK_FLOW="$2" \
    CHECK_LIMITS=signoff/tsa_tile.limits.toml openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

# A copy of the good database with the fault that the case script makes
spoil() {
  CASE_INPUT=$good CASE_OUTPUT=$out/$1.odb openroad -no_init -no_splash -exit $2 > $out/$1_edit.log 2>&1 &&
    [ -f $out/$1.odb ]
}

# The check must exit non-zero and print PATTERN
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > $out/$name.log 2>&1; then
    result FAIL "$name: the check passed (see $out/$name.log)"
  elif line=$(grep -m 1 -F -- "$pattern" $out/$name.log); then
    result PASS "$name failed as expected: $line"
  else
    result FAIL "$name: the check failed without '$pattern' (see $out/$name.log)"
  fi
}

if [ ! -f $good ]; then
  result FAIL "no database $good to start from"
fi

# CI CHECK OF THE TILE
expect_failure misspelled_port "CI FAIL (func) sdc:" ci_check $cases/ci_bad/misspelled_port.sdc $good
sed -f $cases/ci_bad/no_output_delay.sed $sdc > $out/no_output_delay.sdc
if cmp -s $sdc $out/no_output_delay.sdc; then
  result FAIL "no_output_delay: the edit changed nothing in $sdc"
else
  expect_failure no_output_delay "CI FAIL (func) constrained:" ci_check $out/no_output_delay.sdc $good
fi
for entry in "overlapping_bank macro" "disconnected_supply supply"; do
  set -- $entry
  if spoil $1 $cases/ci_bad/$1.tcl; then
    expect_failure $1 "CI FAIL (func) $2:" ci_check $sdc $out/$1.odb
  else
    result FAIL "$1: the case script failed (see $out/$1_edit.log)"
  fi
done

# FLOORPLAN AND SCAN CHECK OF THE TILE
for entry in "sram_r180 SRAM orientation" "pin_north pin sides" "chain_cut scan chains" "slvt_swap SLVT share" \
  "wire_m7 routed layers" "spare_missing spare cells" "spare_moved spare spread" "spare_untied spare ties" \
  "spare_touchable spare dont_touch" "spare_flop_gated spare flops" "spare_flop_chained spare flops"; do
  set -- $entry
  name=$1
  shift
  if spoil $name $cases/floorplan_bad/$name.tcl; then
    expect_failure $name "FAIL $*:" floorplan_check $out/$name.odb "$flow"
  else
    result FAIL "$name: the case script failed (see $out/${name}_edit.log)"
  fi
done

# The flow scripts are copied with the edit applied, and the case is void if
# the edit matched nothing.
mkdir -p $out/top_layer_m7
cp $flow $out/top_layer_m7/
sed -i -f $cases/floorplan_bad/top_layer_m7.sed $out/top_layer_m7/*.tcl
changed=0
for script in $flow; do
  cmp -s $script $out/top_layer_m7/$(basename $script) || changed=$((changed + 1))
done
if [ $changed -eq 0 ]; then
  result FAIL "top_layer_m7: the edit changed no flow script"
else
  expect_failure top_layer_m7 "FAIL routing layers:" floorplan_check $good "$(ls $out/top_layer_m7/*.tcl)"
fi

echo "bad cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
