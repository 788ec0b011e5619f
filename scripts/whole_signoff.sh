#!/usr/bin/env bash
# WHOLE SIGN-OFF (make signoff)
# Every level from synthesis to GDS, then signoff and the own checks at both
# levels, for revision A0 and then A1, in lanes that keep the machine's cores
# busy without oversubscribing them:
#
#   1. tile build (8 threads)
#   2. top build to its ECO (12 threads)     | tile signoff, tile floorplan and
#                                            |   scan, A1 tile build and signoff
#   3. top signoff                           | floorplan and scan, clock trees,
#                                            |   flat timing, four-state and
#                                            |   scan shift of the top
#                                            |   and, once the A1 top is built,
#                                            |   the hand-off views
#                                            | A1 top build (after the A1 tile),
#                                            |   signoff and checks
#
# The layout stages keep their pinned thread counts (flow/tile.mk, flow/top.mk,
# flow/a1.mk), so that the databases equal those of a step-by-step build; only
# signoff's cores and the checks' simulation jobs are set here, and none of
# them changes a result. Each step runs whatever the ones before it gave; the
# summary lists every step's verdict in the order the steps ended, and the
# script fails when any step failed. A sign-off step passes only when the last
# verdict line of its log is SIGNOFF PASS.
#
# Settings: MAKE (make), OUT (build/final_checks), TILE (build/tsa_tile),
# TOP (build/tsa_top), STAGE2_JOBS (3: signoff beside the top build),
# STAGE3_JOBS (6: each top signoff), CHECK_JOBS (3: simulation and timing
# jobs of the checks lane).
set -u
MAKE=${MAKE:-make}
OUT=${OUT:-build/final_checks}
TILE=${TILE:-build/tsa_tile}
TOP=${TOP:-build/tsa_top}
STAGE2_JOBS=${STAGE2_JOBS:-3}
STAGE3_JOBS=${STAGE3_JOBS:-6}
CHECK_JOBS=${CHECK_JOBS:-3}

mkdir -p "$OUT"
: > "$OUT/summary.txt"

# RELEASE BARS
# A sign-off step runs with --release, which applies the release bars and
# allows no open item, when no row of signoff/pending names its
# configuration; otherwise it runs without, and a step that ends SIGNOFF OPEN
# is listed as OPEN, not signed off. The summary says which.
if [ ! -f signoff/pending ]; then
  echo "whole_signoff.sh: signoff/pending is missing" >&2
  exit 1
fi
# release_for NAME: prints --release unless a pending row's key names NAME
release_for() {
  local key pattern
  while read -r key _; do
    case $key in ''|'#'*) continue ;; esac
    pattern=${key%%:*}
    # shellcheck disable=SC2053
    if [[ $1 == $pattern || $1 == $pattern-* ]]; then
      echo "release bars: off for $1 (signoff/pending: $key)" >> "$OUT/summary.txt"
      return
    fi
  done < signoff/pending
  echo "release bars: on for $1" >> "$OUT/summary.txt"
  echo --release
}
TILE_RELEASE=$(release_for tsa_tile)
TILE_A1_RELEASE=$(release_for tsa_tile_a1)
TOP_RELEASE=$(release_for tsa_top)
TOP_A1_RELEASE=$(release_for tsa_top_a1)

# step NAME COMMAND...: runs one step into OUT/NAME.log and appends its verdict
step() {
  local name=$1 verdict=PASS start
  shift
  start=$(date +%s)
  echo "== $(date -u +%H:%M:%S) $name: $*"
  "$@" > "$OUT/$name.log" 2>&1 || verdict=FAIL
  case $name in
    *signoff)
      case $(grep '^SIGNOFF ' "$OUT/$name.log" | tail -n 1) in
        "SIGNOFF PASS"*) ;;
        "SIGNOFF OPEN"*) [ $verdict = PASS ] && verdict=OPEN ;;
        *) verdict=FAIL ;;
      esac ;;
  esac
  # One short line a write: appends from the lanes do not interleave.
  echo "$verdict $name ($(( $(date +%s) - start )) s)" >> "$OUT/summary.txt"
  echo "== $(date -u +%H:%M:%S) $verdict $name"
}

# 1. The tile
step "tile build" $MAKE tile

# 2. The top's build, and the tile's sign-off and A1 beside it
tile_lane() {
  step "tile signoff" signoff run signoff/tsa_tile.toml -j "$STAGE2_JOBS" $TILE_RELEASE
  step "tile floorplan and scan" $MAKE "$OUT/floorplan_tsa_tile.txt"
  step "A1 tile build" $MAKE tile-a1
  step "A1 tile signoff" $MAKE tile-a1-signoff A1_SIGNOFF_JOBS="$STAGE2_JOBS" A1_SIGNOFF_ARGS="$TILE_A1_RELEASE"
}
tile_lane &
tile_lane_pid=$!
step "top build" $MAKE top-gds

# 3. Both top sign-offs and the checks, side by side
step "top signoff" signoff run signoff/tsa_top.toml -j "$STAGE3_JOBS" $TOP_RELEASE &
check_lane() {
  step "top floorplan and scan" $MAKE "$OUT/floorplan_tsa_top.txt"
  step "clock trees" $MAKE $(for level in "$TILE" "$TOP"; do for corner in SS FF; do
    echo "$level/reports/6_final_clock_$corner.txt"; done; done)
  step "flat timing" $MAKE top-flat FLAT_THREADS="$CHECK_JOBS"
  step "four-state" $MAKE four-state four-state-final
  step "scan shift" $MAKE scan-shift-kit SCAN_SHIFT_JOBS="$CHECK_JOBS"
  # The views read the A1 top's database, which the A1 lane builds.
  until grep -q ' A1 top build (' "$OUT/summary.txt"; do sleep 30; done
  step "views" $MAKE views
}
check_lane &
a1_top_lane() {
  wait "$tile_lane_pid"
  step "A1 top build" $MAKE top-a1
  step "A1 top signoff" $MAKE top-a1-signoff A1_SIGNOFF_JOBS="$STAGE3_JOBS" A1_TOP_SIGNOFF_ARGS="$TOP_A1_RELEASE"
  step "A1 flat timing, scan shift and four-state" $MAKE top-a1-checks
}
# The A1 top's lane waits for the tile's lane, so it runs in this shell.
a1_top_lane
wait

echo "== summary"
cat "$OUT/summary.txt"
! grep -q '^FAIL' "$OUT/summary.txt"
