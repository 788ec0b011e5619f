#!/bin/bash
# Usage: scripts/bench_probe.sh [--bad]
set -u
out=${PROBE_BUILD:-build/bench_probe}
pair_run=${PROBE_PAIR_RUN:-fill_order}
jobs=${PROBE_JOBS:-4}
mkdir -p $out
failed=0

for tool in verilator make python3 timeout patch; do
  if ! command -v $tool > /dev/null; then
    echo "bench probe: FAIL: $tool not found"
    exit 1
  fi
done

runs=$(python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')

# The watermark, fill wait, requantized stream, split-K step and reset state runs are the probe's own and
# stay out of the sign-off bench
acting=watermark
waiting=fill_wait
spaced=requant_stream
spaced_groups="1:1111:6 2:0011:5 2:1100:5 2:1111:1 3:split-K:6"
stepped=split_step
stepped_phases="1 2 3 4"
written_phases="5 6 7 8 9 10 11 12"
resetting=reset_state
runs="$runs $acting $waiting $spaced $stepped $resetting"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# BUILD
# $1 folder, then the RTL files
optimize="OPT_FAST=-O1"
build() {
  local folder=$1
  shift
  mkdir -p $folder
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD --cc --main --exe --top-module tsa_tb --prefix Vbench -o bench --Mdir $folder/obj \
      sim/asap7_cells.sv sim/fakeram7_256x32.sv sim/fakeram_256x128.sv "$@" tb/tsa_tb.sv tb/tsa_probe.sv \
      > $folder/build.log 2>&1 || ! make -s -C $folder/obj -f Vbench.mk -j $jobs $optimize >> $folder/build.log 2>&1; then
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

# FILL WAIT LINES
# One line per tile: tile, first reads held by their fill count, those that would read a strip still in
# the fill input register or queue, and the same two for commands taken from the command queue
holds() {
  sed -n 's/^PROBE wait .*u_tile\([0-3]\)\.u_probe_wait: \([0-9]*\) first reads held by fill strips, \([0-9]*\) of them reading a queued strip, from the command queue \([0-9]*\) and \([0-9]*\)$/\1 \2 \3 \4 \5/p' $1
}

# In the fill wait run every tile holds first reads that would meet a queued strip, both of MATMULs that
# found the tile idle and of MATMULs that came through its command queue.
waits() {
  local log=$1 run lines figures parsed meets queued
  run=$(basename $log .log)
  lines=$(grep -c '^PROBE wait' $log)
  figures=$(holds $log | sort -n)
  parsed=$(echo "$figures" | grep -c .)
  meets=$(echo "$figures" | awk '{printf "%s%s", (NR > 1 ? "/" : ""), $3}')
  queued=$(echo "$figures" | awk '{printf "%s%s", (NR > 1 ? "/" : ""), $5}')
  if ! grep -q '^BENCH PASS' $log; then
    echo "FAIL $run: the run did not pass (see $log)"
  elif [ $lines -ne 4 ] || [ $parsed -ne 4 ]; then
    echo "FAIL $run: $lines fill wait lines, $parsed of them read, 4 expected"
  elif ! echo "$figures" | awk '$3 > $5 && $5 > 0 {n++} END {exit n != 4}'; then
    echo "FAIL $run: first reads held at a queued strip $meets, from the command queue $queued, on tiles 0 to 3; every tile needs both kinds"
  else
    echo "PASS $run: tiles 0 to 3 held $meets first reads at a queued strip, $queued of them from the command queue"
  fi
}

# STRIP WRITE LINES
# One line per tile: tile, strips written, bank writes with no strip owed, strips left unwritten
strip_writes() {
  sed -n 's/^PROBE fill writes .*u_tile\([0-3]\)\.u_probe_fill_writes: \([0-9]*\) strips written, \([0-9]*\) without a strip owed (first in cycle -*[0-9]*), \([0-9]*\) left unwritten, [0-9]* tile resets$/\1 \2 \3 \4/p' $1
}

# No tile writes its banks before a strip has reached its fill pins since the tile's reset, and every
# strip that arrived is written by the end of the run. One line for each run that fails, else one for all.
writes() {
  local folder=$1 run log lines figures parsed unowed left first total=0 bad=0
  shift
  for run in "$@"; do
    log=$folder/$run.log
    lines=$(grep -c '^PROBE fill writes' $log)
    figures=$(strip_writes $log)
    parsed=$(echo "$figures" | grep -c .)
    unowed=$(echo "$figures" | awk '{s += $3} END {print s + 0}')
    left=$(echo "$figures" | awk '{s += $4} END {print s + 0}')
    total=$(( total + $(echo "$figures" | awk '{s += $2} END {print s + 0}') ))
    if [ $lines -ne 4 ] || [ $parsed -ne 4 ]; then
      echo "FAIL $run: $lines strip write lines, $parsed of them read, 4 expected"
      bad=1
    elif [ $unowed -gt 0 ]; then
      first=$(sed -n 's/^PROBE fill writes .*(first in cycle \([0-9]*\)).*/\1/p' $log | sort -n | head -n 1)
      echo "FAIL $run: $unowed bank writes with no strip owed since the tile's reset, the first in cycle $first"
      bad=1
    elif [ $left -gt 0 ]; then
      echo "FAIL $run: $left strips reached a tile and were never written"
      bad=1
    fi
  done
  if [ $bad -eq 0 ]; then
    echo "PASS strip writes: $total strips in $# runs, each written after it arrived, none left"
  fi
}

# COMPLETION LINES
# One line per tile mask, or split-K, in each phase that measures: phase, mask or split-K, MATMULs, first
# completion, cycles between completions
completions() {
  sed -n 's/^PROBE completions: phase \([0-9]*\), \(mask [01]\{4\}\|split-K\), \([0-9]*\) MATMULs, first in cycle \([0-9]*\) of the phase, gaps \(none\|[0-9][0-9/]*\)$/\1 \2 \3 \4 \5/p' $1 \
    | sed 's/^\([0-9]*\) mask /\1 /'
}

# Back-to-back MATMULs of K = 128 keep every tile reading, so MATMULs of one tile mask complete exactly
# 256 cycles apart, and the engine makes 96 MACs per cycle. $2 is the run, $3 its measured groups as
# phase:mask:MATMULs, sorted.
spacing() {
  local log=$1/$2.log run=$2 expected=$3 lines figures parsed groups summary
  lines=$(grep -c '^PROBE completions' $log)
  figures=$(completions $log)
  parsed=$(echo "$figures" | grep -c .)
  groups=$(echo "$figures" | awk 'NF {print $1 ":" $2 ":" $3}' | LC_ALL=C sort | tr '\n' ' ' | sed 's/ $//')
  summary=$(echo "$figures" | awk '
    NF && $3 > 1 {
      tiles = $2 == "split-K" ? 4 : gsub(/1/, "1", $2)
      span = 0
      count = split($5, gaps, "/")
      for (n = 1; n <= count; n++) span += gaps[n]
      macs[$1] += tiles * 24 * 256 * ($3 - 1) / span
      text[$1] = text[$1] (text[$1] == "" ? "" : ", ") ($2 == "split-K" ? "" : "mask ") $2 " " $5
      if (!($1 in seen)) order[++phases] = $1
      seen[$1] = 1
    }
    END {
      for (n = 1; n <= phases; n++)
        printf "%sphase %s: %s, %.2f MACs per cycle", (n > 1 ? "; " : ""), order[n], text[order[n]], macs[order[n]]
    }')
  if ! grep -q '^BENCH PASS' $log; then
    echo "FAIL $run: the run did not pass (see $log)"
  elif [ $lines -ne $parsed ] || [ "$groups" != "$expected" ]; then
    echo "FAIL $run: $lines completion lines, $parsed of them read, groups $groups against $expected"
  elif echo "$figures" | awk '$5 != "none" {count = split($5, gaps, "/"); for (n = 1; n <= count; n++) if (gaps[n] != 256) found = 1}
                              END {exit !found}'; then
    echo "FAIL $run: MATMUL completions not 256 cycles apart in $summary"
  else
    echo "PASS $run: MATMUL completions 256 cycles apart in $summary"
  fi
}

# DRAIN HOLD LINES
# One line per phase that measures: phase, cycles with drain_ready low at the pins of tiles 0 to 3
drain_holds() {
  sed -n 's/^PROBE drain holds: phase \([0-9]*\), \([0-9]*\)\/\([0-9]*\)\/\([0-9]*\)\/\([0-9]*\) cycles with drain_ready low on tiles 0 to 3$/\1 \2 \3 \4 \5/p' $1
}

# Completion and drain hold lines that the two readers above do not parse
unread() {
  echo $(( $(grep -c '^PROBE completions\|^PROBE drain holds' $1) - $( (completions $1; drain_holds $1) | grep -c .) ))
}

# Tiles that reach a split-K output out of step are back in step, or their head start is absorbed, at that
# output, so split-K MATMULs complete 256 cycles apart from the second completion on. $2 is the run, $3
# the phases in which a short MATMUL on some tiles comes before the split-K ones.
split_steps() {
  local log=$1/$2.log run=$2 phases=$3 figures gaps
  figures=$(completions $log | awk -v phases=" $phases " 'index(phases, " " $1 " ") && $2 == "split-K"')
  gaps=$(echo "$figures" | awk 'NF {printf "%sphase %s %s", (NR > 1 ? ", " : ""), $1, $5}')
  if ! grep -q '^BENCH PASS' $log; then
    echo "FAIL $run: the run did not pass (see $log)"
  elif [ $(unread $log) -ne 0 ]; then
    echo "FAIL $run: $(unread $log) completion or drain hold lines not read"
  elif [ $(echo "$figures" | grep -c .) -ne $(echo $phases | wc -w) ]; then
    echo "FAIL $run: split-K completions read for ${gaps:-no phase}, phases $phases expected"
  elif echo "$figures" | awk '{count = split($5, gaps, "/"); if (count < 2) found = 1; for (n = 2; n <= count; n++) if (gaps[n] != 256) found = 1}
                              END {exit !found}'; then
    echo "FAIL $run: split-K MATMULs behind a short MATMUL not 256 cycles apart from the second completion, gaps $gaps"
  else
    echo "PASS $run: split-K MATMULs behind a short MATMUL 256 cycles apart from the second completion, gaps $gaps"
  fi
}

# A write to the shift table costs the stream at most 10 cycles, and 17 where split-K rows drain across it.
# The cost is the span from the first completion of the phase to the last, less 256 cycles for each
# MATMUL after the first. Every split-K MATMUL of these phases follows the write, so a phase with any
# takes the bound of 17. A phase in which no tile's drain_ready fell shows a write that missed the drain.
# $2 is the run, $3 its phases.
table_writes() {
  local log=$1/$2.log run=$2 phases=$3 figures holds summary bad
  figures=$(completions $log | awk -v phases=" $phases " 'index(phases, " " $1 " ")')
  holds=$(drain_holds $log | awk -v phases=" $phases " 'index(phases, " " $1 " ")')
  summary=$( (echo "$holds" | sed 's/^/holds /'; echo "$figures") | awk -v phases="$phases" '
    $1 == "holds" {held[$2] = $3 + $4 + $5 + $6; next}
    NF {
      count = split($5, gaps, "/")
      last = $4
      for (n = 1; n <= count; n++) last += gaps[n]
      if (!($1 in first) || $4 < first[$1]) first[$1] = $4
      if (last > end[$1]) end[$1] = last
      matmuls[$1] += $3
      if ($2 == "split-K") splits[$1] = 1
    }
    END {
      total = split(phases, order, " ")
      for (n = 1; n <= total; n++) {
        p = order[n]
        if (!(p in first) || !(p in held)) {
          printf "%sphase %s unread", (n > 1 ? ", " : ""), p
          bad = 1
          continue
        }
        cost = end[p] - first[p] - 256 * (matmuls[p] - 1)
        bound = splits[p] ? 17 : 10
        if (cost > bound || held[p] == 0) bad = 1
        printf "%sphase %s cost %d of %d with %d cycles held", (n > 1 ? ", " : ""), p, cost, bound, held[p]
      }
      exit bad
    }')
  bad=$?
  if ! grep -q '^BENCH PASS' $log; then
    echo "FAIL $run: the run did not pass (see $log)"
  elif [ $(unread $log) -ne 0 ]; then
    echo "FAIL $run: $(unread $log) completion or drain hold lines not read"
  elif [ $bad -ne 0 ]; then
    echo "FAIL $run: shift table writes, $summary"
  else
    echo "PASS $run: shift table writes, $summary"
  fi
}

# RESET STATE LINES
# One line per tile: tile, tile resets, resets that began with a last-strip read in stage 4
pipeline_resets() {
  sed -n 's/^PROBE reset pipeline .*u_tile\([0-3]\)\.u_probe_reset_pipeline: \([0-9]*\) tile resets, \([0-9]*\) of them with a last-strip read in stage 4$/\1 \2 \3/p' $1
}

# One line: egress resets, those that began with the spare read pointer at entry 1, those of them followed
# by a beat from a spare entry
spare_resets() {
  sed -n 's/^PROBE reset spare .*u_egress\.u_probe_reset_spare: \([0-9]*\) egress resets, \([0-9]*\) of them with the read pointer at entry 1, \([0-9]*\) of those followed by a beat from a spare entry$/\1 \2 \3/p' $1
}

# The run passes with at least one tile reset that began with a last-strip read in stage 4 and at least
# one egress reset that began with the spare read pointer at entry 1 and was followed by a beat from a
# spare entry. A run that reaches neither state would pass whether or not the resets clear it.
resets() {
  local log=$1 run lines figures parsed spare pipeline taken
  run=$(basename $log .log)
  lines=$(grep -c '^PROBE reset' $log)
  figures=$(pipeline_resets $log | sort -n)
  spare=$(spare_resets $log)
  parsed=$(( $(echo "$figures" | grep -c .) + $(echo "$spare" | grep -c .) ))
  pipeline=$(echo "$figures" | awk '{printf "%s%s", (NR > 1 ? "/" : ""), $3}')
  taken=$(echo "$spare" | awk '{print $3 + 0}')
  if ! grep -q '^BENCH PASS' $log; then
    echo "FAIL $run: the run did not pass (see $log)"
  elif [ $lines -ne 5 ] || [ $parsed -ne 5 ]; then
    echo "FAIL $run: $lines reset lines, $parsed of them read, 5 expected"
  elif ! echo "$figures" | awk '{s += $3} END {exit s == 0}' || [ $taken -eq 0 ]; then
    echo "FAIL $run: resets with a last-strip read in stage 4 $pipeline on tiles 0 to 3, with the spare read pointer at entry 1 and a spare beat after them $taken; both kinds are needed"
  else
    echo "PASS $run: resets with a last-strip read in stage 4 $pipeline on tiles 0 to 3, with the spare read pointer at entry 1 and a spare beat after them $taken, of $(echo "$spare" | awk '{print $1}') egress resets"
  fi
}

# Every run passes
passes() {
  local folder=$1 run
  shift
  for run in "$@"; do
    if grep -q '^BENCH PASS' $folder/$run.log; then
      echo "PASS $run"
    else
      echo "FAIL $run: the run did not pass (see $folder/$run.log)"
    fi
  done
}

# A copy of one RTL file spoiled by a sed edit of exactly one line, and a bench built with it
# $1 edit under tests/cases/probe_bad, $2 RTL file
spoil() {
  local name=$1 file=$2 copy
  copy=$out/$name/$(basename $file)
  mkdir -p $out/$name
  sed -f tests/cases/probe_bad/$name.sed $file > $copy
  if [ $(diff $file $copy | grep -c '^>') -ne 1 ] || [ $(diff $file $copy | grep -c '^<') -ne 1 ]; then
    echo "bench probe bad: FAIL: the $name edit did not change exactly one line of $file"
    exit 1
  fi
  build $out/$name $(printf '%s\n' $rtl_files | grep -v "/$(basename $file)\$") $copy
}

# BAD INPUTS
# A watermark of one output tile must be seen holding a lane, an assertion
# bound of one output tile must fail a run, a watermark of 30 output tiles
# over a 16-entry output-kind FIFO must fail the watermark run, and a run
# without broadcast and unicast pairs (fills, from the good runs) must fail
# the pair check. Each spoiled fill wait count must fail the fill wait run,
# a fill queue that leaves its reset holding two strips must fail the strip
# write check in core_reset, and a run in which no MATMUL from a command
# queue is held at a queued strip (fills, from the good runs) must fail the
# fill wait check. A lane that drops an ahead shift arriving in the last
# cycle of a row must fail the completion spacing of the requantized stream.
# Lane queues of four slots must fail both split-K step checks. A stage 4 valid bit or a spare read
# pointer that a reset leaves as it was must fail the reset state run.
if [ "${1:-}" = --bad ]; then
  # Two of the checks below read the good run of fills, which must be there and have passed, or their
  # failure would pass for a rejection.
  if ! grep -q '^BENCH PASS' $out/good/fills.log 2> /dev/null; then
    echo "bench probe bad: FAIL: $out/good/fills.log is missing or did not pass (run without --bad first)"
    exit 1
  fi

  # Each spoiled copy runs one short run, so its bench is compiled without optimization, which takes
  # about a third less compile time.
  optimize="OPT_FAST=-O0 OPT_SLOW=-O0"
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

  # Wait count edits, as the tile's mutation run draws them. That draw puts the first two on queue entry 1
  # alone.
  for edit in "entry_fills_bit_one:command_queue:wait count bit 1 lost entering queue entry 1" \
      "entry_fills_every_cycle:command_queue:wait count of queue entry 1 falling in every cycle" \
      "head_fills_wrong_entry:command_queue:head wait count from the other queue entry" \
      "first_read_no_fill_wait:sequencer:first read without the fill count"; do
    IFS=: read name module what <<< "$edit"
    spoil $name rtl/tile/tsa_tile_$module.sv
    runs=$waiting simulate $out/$name
    log=$out/$name/$waiting.log
    reason=$(grep -m 1 -o -e '[a-z_]*\.sv:[0-9]*: Assertion failed in [^:]*' -e 'phase [0-9]*: [^:]*' $log | head -n 1)
    if grep -q '^BENCH PASS' $log; then
      echo "bench probe bad, $what: PASS $waiting: no bench check failed (see $log)"
      failed=1
    else
      echo "bench probe bad, $what: FAIL $waiting: ${reason:-no BENCH PASS line}"
    fi
  done

  spoil fill_queue_reset_two rtl/tile/tsa_tile_fill_queue.sv
  runs=core_reset simulate $out/fill_queue_reset_two
  verdict=$(writes $out/fill_queue_reset_two core_reset)
  echo "bench probe bad, fill queue count reset to two: $verdict"
  [[ $verdict == FAIL* ]] || failed=1
  verdict=$(waits $out/good/fills.log)
  echo "bench probe bad, fill waits in fills: $verdict"
  [[ $verdict == FAIL* ]] || failed=1

  spoil ahead_shift_dropped_at_row_end rtl/top/tsa_lane_control.sv
  runs=$spaced simulate $out/ahead_shift_dropped_at_row_end
  verdict=$(spacing $out/ahead_shift_dropped_at_row_end $spaced "$spaced_groups")
  echo "bench probe bad, ahead shift dropped at a row end: $verdict"
  [[ $verdict == FAIL* ]] || failed=1

  spoil lane_queue_four_slots rtl/top/tsa_result_path.sv
  runs=$stepped simulate $out/lane_queue_four_slots
  for check in split_steps:"$stepped_phases" table_writes:"$written_phases"; do
    verdict=$(${check%%:*} $out/lane_queue_four_slots $stepped "${check#*:}")
    echo "bench probe bad, lane queues of four slots: $verdict"
    [[ $verdict == FAIL* ]] || failed=1
  done

  for edit in "stage4_valid_kept_in_reset:rtl/tile/tsa_tile_sequencer.sv:stage 4 valid bit kept through a reset" \
      "spare_read_kept_in_reset:rtl/top/tsa_egress.sv:spare read pointer kept through a reset"; do
    IFS=: read name file what <<< "$edit"
    spoil $name $file
    runs=$resetting simulate $out/$name
    verdict=$(resets $out/$name/$resetting.log)
    reason=$(grep -m 1 -o -e '[a-z_]*\.sv:[0-9]*: Assertion failed in [^:]*' -e 'phase [0-9]*: [^:]*' $out/$name/$resetting.log | head -n 1)
    echo "bench probe bad, $what: $verdict${reason:+ ($reason)}"
    [[ $verdict == FAIL* ]] || failed=1
  done

  if [ $failed -eq 0 ]; then
    echo "bench probe bad: PASS (all fourteen spoiled inputs rejected)"
  else
    echo "bench probe bad: FAIL (a spoiled input was accepted)"
  fi
  exit $failed
fi

# GOOD RUNS
build $out/good $rtl_files
simulate $out/good
results=$(watermark $out/good; pairs $out/good/$pair_run.log; waits $out/good/$waiting.log; writes $out/good $runs
  spacing $out/good workload "1:1111:6"; spacing $out/good $spaced "$spaced_groups"
  split_steps $out/good $stepped "$stepped_phases"; table_writes $out/good $stepped "$written_phases"
  resets $out/good/$resetting.log)

# REVISION A1
# The A0 bench runs on a copy of the RTL with the A1 patch applied, as make a1-bench does when given that
# patch alone. In the core reset run the A1 grant opens every cycle of a tile reset to fills, which the
# strip write check covers.
a1_runs="$waiting core_reset $stepped $resetting"
rm -rf $out/a1/rtl
mkdir -p $out/a1
cp -r rtl $out/a1/
if ! patch -d $out/a1 -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < eco/a1_rtl.patch > $out/a1/patch.log 2>&1; then
  echo "bench probe: FAIL: eco/a1_rtl.patch did not apply (see $out/a1/patch.log)"
  exit 1
fi
build $out/a1 $(printf "$out/a1/%s\n" $rtl_files)
runs=$a1_runs simulate $out/a1
results="$results
$( (passes $out/a1 core_reset; waits $out/a1/$waiting.log; writes $out/a1 $a1_runs
  split_steps $out/a1 $stepped "$stepped_phases"; table_writes $out/a1 $stepped "$written_phases"
  resets $out/a1/$resetting.log) | sed 's/^\(PASS\|FAIL\) /\1 A1 /')"
echo "$results" | sed 's/^/bench probe: /'
if echo "$results" | grep -q '^FAIL'; then
  echo "bench probe: FAIL"
  exit 1
fi
echo "bench probe: PASS"
