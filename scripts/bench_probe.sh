#!/bin/bash
# Usage: scripts/bench_probe.sh [--bad]
set -u
out=${PROBE_BUILD:-build/bench_probe}
pair_run=${PROBE_PAIR_RUN:-fill_order}
jobs=${PROBE_JOBS:-4}
mkdir -p $out
failed=0

for tool in verilator make python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "bench probe: FAIL: $tool not found"
    exit 1
  fi
done

runs=$(python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')

# The watermark run is the probe's own and stays out of the sign-off bench
acting=watermark
runs="$runs $acting"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# BUILD
# $1 folder, then the RTL files
build() {
  local folder=$1
  shift
  mkdir -p $folder
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD --cc --main --exe --top-module tsa_tb --prefix Vbench -o bench --Mdir $folder/obj \
      sim/asap7_cells.sv sim/fakeram7_256x32.sv sim/fakeram_256x128.sv "$@" tb/tsa_tb.sv tb/tsa_probe.sv \
      > $folder/build.log 2>&1 || ! make -s -C $folder/obj -f Vbench.mk -j $jobs OPT_FAST=-O1 >> $folder/build.log 2>&1; then
    echo "bench probe: FAIL: the bench did not build (see $folder/build.log)"
    exit 1
  fi
}

# Runs every run, $jobs at a time, from the project's root
simulate() {
  local folder=$1
  printf '%s\n' $runs | xargs -P $jobs -I{} sh -c "timeout 300 $folder/obj/bench +test={} +period_ns=1 > $folder/{}.log 2>&1"
}

# BUFFER LINES
# One line per lane: lane, peak output tiles, peak words, cycles held by the
# watermark, egress beats
buffers() {
  sed -n 's/^PROBE buffer .*g_buffer\[\([0-3]\)\]\.u_fifo\.u_probe_buffer: peak \([0-9]*\) output tiles, \([0-9]*\) words, \([0-9]*\) cycles held by the watermark, \([0-9]*\) egress beats$/\1 \2 \3 \4 \5/p' $1
}

# Every run passes and keeps each buffer within the specification's bound of
# 16 output tiles and 96 words. The watermark never holds a lane in the runs
# of the bench, and holds one at exactly 16 output tiles in $acting.
watermark() {
  local folder=$1 run log lines parsed figures tiles words held beats cycles
  for run in $runs; do
    log=$folder/$run.log
    lines=$(grep -c '^PROBE buffer' $log)
    figures=$(buffers $log | sort -n)
    parsed=$(echo "$figures" | grep -c .)
    tiles=$(echo "$figures" | awk '{if ($2 > p) p = $2} END {print p + 0}')
    words=$(echo "$figures" | awk '{if ($3 > p) p = $3} END {print p + 0}')
    held=$(echo "$figures" | awk '{s += $4} END {print s + 0}')
    if ! grep -q '^BENCH PASS' $log; then
      echo "FAIL $run: the run did not pass (see $log)"
    elif [ $lines -ne 4 ] || [ $parsed -ne 4 ]; then
      echo "FAIL $run: $lines buffer lines, $parsed of them read, 4 expected"
    elif [ $tiles -gt 16 ] || [ $words -gt 96 ]; then
      echo "FAIL $run: a buffer held $tiles output tiles and $words words, above 16 and 96"
    elif [ "$run" != "$acting" ] && [ $held -ne 0 ]; then
      echo "FAIL $run: the watermark held a lane in $held cycles, peak $tiles output tiles"
    elif [ "$run" != "$acting" ]; then
      echo "PASS $run: peak $tiles output tiles and $words words, the watermark never held a lane"
    elif ! echo "$figures" | awk '$2 == 16 && $4 > 0 {found = 1} END {exit !found}'; then
      echo "FAIL $run: no lane held by the watermark at 16 output tiles, peak $tiles, $held cycles held"
    else
      cycles=$(sed -n 's/^run [a-z_0-9]*: \([0-9]*\) cycles$/\1/p' $log)
      beats=$(echo "$figures" | awk '{printf "%s%s", (NR > 1 ? "/" : ""), $5}')
      held=$(echo "$figures" | awk '{printf "%s%s", (NR > 1 ? "/" : ""), $4}')
      tiles=$(echo "$figures" | awk '{printf "%s%s", (NR > 1 ? "/" : ""), $2}')
      words=$(echo "$figures" | awk '{printf "%s%s", (NR > 1 ? "/" : ""), $3}')
      echo "PASS $run: $cycles cycles, lanes 0 to 3 peak $tiles output tiles and $words words, held $held cycles, $beats egress beats"
    fi
  done
}

# The pair run offers a unicast beat right after a broadcast beat with the
# target's fill_ready low and with it high
pairs() {
  local log=$1
  if [ ! -f $log ]; then
    echo "FAIL pairs: $log not found"
    return
  fi
  local low=$(grep -c '^PROBE pair.*target *low' $log)
  local high=$(grep -c '^PROBE pair.*target *high' $log)
  if grep -q '^BENCH PASS' $log && [ $low -gt 0 ] && [ $high -gt 0 ]; then
    echo "PASS pairs: $low with the target's fill_ready low, $high with it high"
  else
    echo "FAIL pairs: $low with the target's fill_ready low, $high with it high, in $log"
  fi
}

# BAD INPUTS
# A watermark of one output tile must be seen holding a lane, an assertion
# bound of one output tile must fail a run, a watermark of 30 output tiles
# over a 16-entry output-kind FIFO must fail the watermark run, and a run
# without broadcast and unicast pairs (fills, from the good runs) must fail
# the pair check.
if [ "${1:-}" = --bad ]; then
  mkdir -p $out/bad $out/bad_bound $out/bad_depth
  fifo=rtl/top/tsa_result_fifo.sv
  sed -f tests/cases/probe_bad/watermark_one_tile.sed $fifo > $out/bad/tsa_result_fifo.sv
  sed -f tests/cases/probe_bad/bound_one_tile.sed $fifo > $out/bad_bound/tsa_result_fifo.sv
  sed -f tests/cases/probe_bad/watermark_thirty_tiles.sed $fifo > $out/bad_depth/tsa_result_fifo.sv
  for copy in bad:1 bad_bound:1 bad_depth:2; do
    if [ $(diff $fifo $out/${copy%:*}/tsa_result_fifo.sv | grep -c '^>') -ne ${copy#*:} ]; then
      echo "bench probe bad: FAIL: the ${copy%:*} edit did not change ${copy#*:} line(s) of $fifo alone"
      exit 1
    fi
  done
  build $out/bad $(printf '%s\n' $rtl_files | grep -v '/tsa_result_fifo\.sv$') $out/bad/tsa_result_fifo.sv
  runs=queues simulate $out/bad
  verdict=$(runs=queues watermark $out/bad)
  echo "bench probe bad, watermark of one tile: $verdict"
  [[ $verdict == FAIL* ]] || failed=1
  build $out/bad_bound $(printf '%s\n' $rtl_files | grep -v '/tsa_result_fifo\.sv$') $out/bad_bound/tsa_result_fifo.sv
  runs=queues simulate $out/bad_bound
  if grep -q 'tsa_result_fifo.sv:[0-9]*: Assertion failed' $out/bad_bound/queues.log; then
    echo "bench probe bad, bound of one tile: FAIL queues: the buffer bound assertion fired"
  else
    echo "bench probe bad, bound of one tile: PASS queues: the assertion did not fire (see $out/bad_bound/queues.log)"
    failed=1
  fi
  build $out/bad_depth $(printf '%s\n' $rtl_files | grep -v '/tsa_result_fifo\.sv$') $out/bad_depth/tsa_result_fifo.sv
  runs=$acting simulate $out/bad_depth
  log=$out/bad_depth/$acting.log
  reason=$(grep -m 1 -o -e '[a-z_]*\.sv:[0-9]*: Assertion failed in [^:]*' -e '^BENCH FAIL' $log)
  if [ -n "$reason" ]; then
    echo "bench probe bad, watermark of 30 tiles over 16 kinds: FAIL $acting: $reason"
  else
    echo "bench probe bad, watermark of 30 tiles over 16 kinds: PASS $acting: no assertion or bench check failed (see $log)"
    failed=1
  fi
  verdict=$(pairs $out/good/fills.log)
  echo "bench probe bad, pairs in fills: $verdict"
  [[ $verdict == FAIL* ]] || failed=1
  if [ $failed -eq 0 ]; then
    echo "bench probe bad: PASS (all four spoiled inputs rejected)"
  else
    echo "bench probe bad: FAIL (a spoiled input was accepted)"
  fi
  exit $failed
fi

# GOOD RUNS
build $out/good $rtl_files
simulate $out/good
results=$(watermark $out/good; pairs $out/good/$pair_run.log)
echo "$results" | sed 's/^/bench probe: /'
if echo "$results" | grep -q '^FAIL'; then
  echo "bench probe: FAIL"
  exit 1
fi
echo "bench probe: PASS"
