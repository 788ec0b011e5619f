#!/bin/bash
# Usage: scripts/phase_probe.sh [--jobs N]
#
# Phase probe of the held-fill run stall_a1 (runs record bench-1.2). It runs
# stall_a1 with the commands and ingress beats of its periodic-egress phase
# held back by S cycles, for S = 0 to 63, against the same egress pattern, so
# that the results fall at every phase of the 16-cycle command rhythm
# relative to the stall windows. Five forms, each from committed files:
#
#   current          this commit's RTL with eco/*.patch, its bench and case
#   release-1.1      b5a3eab's RTL with its patches, bench and case
#   top-cells        this commit, with the top RTL of commit 8e87e34
#   top-cells-1.1    b5a3eab, with the top RTL of commit 8e87e34
#   a0               this commit's A0 RTL with the A1 bench and case
#
# The hold-back is a probe edit of the bench copy (plusarg +shift), made by
# this script and checked to touch exactly four lines; the committed bench
# has no such knob. Not part of CI: it needs the two named commits and takes
# about ten minutes. Writes $PROBE_BUILD/summary.txt; exits 1 when a form did
# not build or a run ended without a verdict.
set -u
out=${PROBE_BUILD:-build/phase_probe}
jobs=4
shifts=64
if [ "${1:-}" = --jobs ]; then jobs=$2; fi
root=$(git rev-parse --show-toplevel) || exit 1
cd "$root"
for commit in b5a3eab 8e87e34; do
  if ! git cat-file -e $commit^{commit} 2> /dev/null; then
    echo "phase probe: FAIL: commit $commit is not in this clone"
    exit 1
  fi
done
for tool in verilator make patch python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "phase probe: FAIL: $tool not found"
    exit 1
  fi
done
rm -rf $out
mkdir -p $out

# FORMS
# $1 form, $2 commit of the bench, RTL and case, $3 commit of the top RTL
# (or -), $4 patches to apply
form() {
  local dir=$out/$1 commit=$2 top=$3 patches=$4 patch
  mkdir -p $dir
  git archive $commit | tar -x -C $dir
  if [ $top != - ]; then
    rm -rf $dir/rtl/top
    git archive $top rtl/top | tar -x -C $dir
  fi
  for patch in $patches; do
    patch -d $dir -p1 -s --forward --fuzz=0 --no-backup-if-mismatch < $dir/$patch || return 1
  done
  local tb=$dir/tb/tsa_tb.sv
  sed -i -e 's|^  int phase_now;|  int phase_now;\n  int probe_shift;\n  initial if (!$value$plusargs("shift=%d", probe_shift)) probe_shift = 0;|' \
    -e 's#end else if (phase_live \&\& \(command\|ingress\)_next <= \(command\|ingress\)_last\[phase_now\]) begin#end else if (phase_live \&\& \1_next <= \2_last[phase_now] \&\& ((egress_mode != 2 \&\& egress_mode != 4) || cycle - phase_start >= probe_shift)) begin#' $tb
  [ $(grep -c probe_shift $tb) -eq 4 ] || { echo "phase probe: the hold-back edit did not fit the bench of $1"; return 1; }
  local files
  files=$(cd $dir && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  (cd $dir && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD --cc --main --exe --top-module tsa_tb --prefix Vbench -o bench --Mdir obj \
      sim/asap7_cells.sv sim/fakeram7_256x32.sv sim/fakeram_256x128.sv $files tb/tsa_tb.sv > build.log 2>&1 &&
    make -s -C obj -f Vbench.mk -j $jobs OPT_FAST=-O1 >> build.log 2>&1)
}

head=$(git rev-parse --short HEAD)
forms="current release-1.1 top-cells top-cells-1.1 a0"
failed=0
for f in $forms; do
  case $f in
    current) form $f $head - "eco/a1_rtl.patch eco/a1_tb.patch" ;;
    release-1.1) form $f b5a3eab - "eco/a1_rtl.patch eco/a1_tb.patch" ;;
    top-cells) form $f $head 8e87e34 "eco/a1_rtl.patch eco/a1_tb.patch" ;;
    top-cells-1.1) form $f b5a3eab 8e87e34 "eco/a1_rtl.patch eco/a1_tb.patch" ;;
    a0) form $f $head - "eco/a1_tb.patch" ;;
  esac
  if [ $? -ne 0 ]; then
    echo "phase probe: FAIL: form $f did not build (see $out/$f/build.log)"
    failed=1
  fi
done
[ $failed -eq 0 ] || exit 1

# RUNS
for f in $forms; do
  mkdir -p $out/$f/shift
  for s in $(seq 0 $((shifts - 1))); do echo "$f $s"; done
done | xargs -P $jobs -n 2 sh -c 'cd '"$out"'/$0 && timeout 300 obj/bench +test=stall_a1 +period_ns=1 +shift=$1 > shift/$1.log 2>&1'

# SUMMARY
{
  echo "phase probe of stall_a1 at $head, shifts 0 to $((shifts - 1))"
  for f in $forms; do
    pass=0 fail=0 none=0 failing=""
    for s in $(seq 0 $((shifts - 1))); do
      log=$out/$f/shift/$s.log
      if grep -q '^BENCH PASS' $log; then pass=$((pass + 1))
      elif grep -q '^BENCH FAIL' $log; then fail=$((fail + 1)); failing="$failing $s"
      else none=$((none + 1)); failed=1
      fi
    done
    figures=$(grep -h '^FIGURE fill_strips_per_cycle' $out/$f/shift/*.log | awk '{print $3}' | sort | uniq -c | awk '{printf " %s x%s", $2, $1}')
    echo "$f: $pass pass, $fail fail, $none without a verdict; figures:${figures:- none}; failing shifts:${failing:- none}"
    grep -h 'Assertion failed' $out/$f/shift/*.log | sed -e 's/.*tsa_tb.fail: /  /' -e 's/ [0-9]* of \([0-9]*\) cycles/ N of \1 cycles/' | sort | uniq -c
  done
} | tee $out/summary.txt
exit $failed
