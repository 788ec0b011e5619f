#!/bin/bash
# Usage: scripts/scan_shift.sh [--kit] [--bad] [tile|top]
set -u
out=${SCAN_SHIFT_BUILD:-build/scan_shift}
models=fast
prefix=""
limit=600
bad=no
while [ $# -gt 0 ]; do
  case $1 in
    --kit) models=kit; prefix=kit_; limit=14400 ;;  # seconds, only a guard against a hung run
    --bad) bad=yes ;;
    *) break ;;
  esac
  shift
done
tile=${TILE:-build/tsa_tile}
top=${TOP:-build/tsa_top}
tile_netlist=${TILE_NETLIST:-$tile/6_final.v}
top_netlist=${TOP_NETLIST:-$top/6_final.v}
tile_report=$tile/reports/scan_chains.txt
top_report=$top/reports/5_cts_scan.txt
testbench=tb/tsa_scan_shift_tb.sv
bad_cases=tests/cases/scan_shift_bad
mkdir -p $out
failed=0

for tool in iverilog vvp python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "scan-shift: FAIL: $tool not found"
    exit 1
  fi
done
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
if [ ! -d $kit ]; then
  echo "scan-shift: FAIL: no kit cell models in '$kit' (is FLOW_HOME set?)"
  exit 1
fi

# CELL MODELS
# The kit has Verilog for its RVT cells only, so each LVT and SLVT logic cell
# is a wrapper around the RVT model of the same function, and the kit files
# are read in place. Flops, latches and clock gates get behavioural models
# instead, because the kit's table models evaluate the scan multiplexer on
# every change of D and about double the run time. The models update
# through nonblocking assignments, so every flop samples before any flop of
# the same edge changes, whatever the depth of its clock branch.
#
# With --kit every cell is the kit's own model, flops, latches and clock gates
# included, and only the LVT and SLVT names are wrappers. The wrapper of a
# flop or latch delays its output by 10 ps. The clock tree has no delay here,
# so without it a flop at the end of a short clock branch could change before
# the next flop of its chain sees the same edge, and a chain would shift
# through.
kit_files=$(ls $kit/asap7sc7p5t_*_RVT_*.v $kit/empty.v)
python3 - $models $kit_files > $out/${prefix}cells.v.new <<'PYTHON'
import re
import sys

models = sys.argv.pop(1)

storage = [
    ("SDFH", "always @(posedge CLK) QN <= !(SE ? SI : D);"),
    ("SDFL", "always @(negedge CLK) QN <= !(SE ? SI : D);"),
    ("DFFASRHQN", "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!SETN) QN <= 1'b0;\n    else if (!RESETN) QN <= 1'b1;\n    else QN <= !D;"),
    ("DFFHQN", "always @(posedge CLK) QN <= !D;"),
    ("DFFHQ", "always @(posedge CLK) Q <= D;"),
    ("DFFLQN", "always @(negedge CLK) QN <= !D;"),
    ("DFFLQ", "always @(negedge CLK) Q <= D;"),
    ("DHL", "always_latch if (CLK) Q <= D;"),
    ("DLL", "always_latch if (!CLK) Q <= D;"),
    ("ICG", "always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;"),
]

print("`timescale 1ns/10ps")
for path, flavour in ((path, flavour) for path in sys.argv[1:] for flavour in ("L", "SL")):
    text = open(path).read()
    for cell in re.findall(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*;", text, re.MULTILINE):
        print(f"module {cell}_ASAP7_75t_{flavour};\nendmodule")
    for cell, ports, head in re.findall(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\)\s*;(.*?)// Function", text, re.MULTILINE | re.DOTALL):
        ports = [port.strip() for port in ports.split(",")]
        declarations = re.findall(r"^\s*((?:input|output)\b.*;)", head, re.MULTILINE)
        print(f"module {cell}_ASAP7_75t_{flavour} ({', '.join(ports)});")
        model = next((body for family, body in storage if cell.startswith(family)), None)
        if models == "kit" and re.match(r"SDF|DFF|DHL|DLL", cell):
            outputs = [name.strip() for line in declarations if line.startswith("output")
                       for name in line[len("output"):].rstrip(";").split(",")]
            print("\n".join("  " + line for line in declarations))
            print("".join(f"  wire kit_{port};\n" for port in outputs), end="")
            connections = ", ".join(f".{port}(kit_{port})" if port in outputs else f".{port}({port})" for port in ports)
            print(f"  {cell}_ASAP7_75t_R rvt ({connections});")
            print("".join(f"  assign #0.01 {port} = kit_{port};\n" for port in outputs), end="")
        elif model is None or models == "kit":
            print("\n".join("  " + line for line in declarations))
            connections = ", ".join(f".{port}({port})" for port in ports)
            print(f"  {cell}_ASAP7_75t_R rvt ({connections});")
        elif cell.startswith("ICG"):
            print("\n".join("  " + line for line in declarations))
            print(f"  reg enable;\n  {model}")
        else:
            print("\n".join("  " + re.sub(r"^output\b", "output reg", line) for line in declarations))
            print(f"  {model}")
        print("endmodule")
PYTHON
mv $out/${prefix}cells.v.new $out/${prefix}cells.v

# Prints nothing after a clean simulation, else why it failed
simulate() {
  local name=$1 cycles=$2
  shift 2
  if ! iverilog -g2012 -s tsa_scan_shift_tb -o $out/$name.vvp "$@" $testbench sim/fakeram*.sv \
      $out/${prefix}cells.v $kit_files > $out/$name.compile.log 2>&1; then
    echo "FAIL: compile error (see $out/$name.compile.log)"
    return
  fi
  if ! timeout $limit vvp -n $out/$name.vvp +cycles=$cycles +streams=$out/$name.streams \
      > $out/$name.log 2>&1; then
    echo "FAIL: simulation error or time-out (see $out/$name.log)"
    return
  fi
  grep -q "^DONE $cycles cycles" $out/$name.log || echo "FAIL: the simulation did not finish (see $out/$name.log)"
}

# Longest reported chain, the top's through its tile
longest_chain() {
  local tile_longest
  tile_longest=$(awk 'NR > 1 {print $2}' $tile_report | sort -n | tail -n 1)
  if [ $1 = tile ]; then
    echo $tile_longest
  else
    echo $(($(awk 'NR > 1 {print $2}' $top_report | sort -n | tail -n 1) + tile_longest))
  fi
}

# Measures every chain from the recorded streams and judges the level
judge() {
  python3 - "$@" <<'PYTHON'
import re
import sys

level, streams, summary, netlist, tile_netlist, tile_report, top_report, simulation = sys.argv[1:9]
failures = []
lines = []

def say(text):
    lines.append(text)
    print(text, flush=True)

def fail(text):
    failures.append(text)
    say(text)

def table(path):
    rows = [line.split() for line in open(path) if line.strip()]
    return {int(row[0]): dict(zip(rows[0], row)) for row in rows[1:] if row[0].isdigit()}

def polarity(inversions):
    return "inverted" if inversions % 2 else "true"

# REPORTED CHAINS
# A top chain that passes through a tile holds that tile chain ahead of the
# top's own flops.
try:
    tile_chains = table(tile_report)
    if level == "tile":
        expected = {chain: (int(row["length"]), int(row["inversions"])) for chain, row in tile_chains.items()}
    else:
        expected = {}
        for chain, row in table(top_report).items():
            length, inversions = int(row["top_flops"]), int(row["inversions"])
            through = re.match(r"u_tile\d+/scan_in\[(\d+)\]", row["through"])
            if through:
                tile_row = tile_chains[int(through.group(1))]
                length += int(tile_row["length"])
                inversions += int(tile_row["inversions"])
            expected[chain] = (length, inversions)
except (KeyError, ValueError, IndexError) as error:
    print(f"{level}: FAIL: cannot read the scan reports ({error!r})")
    sys.exit(1)

# FLOP CENSUS
instance = re.compile(r"\s*(\w+?)_ASAP7_75t_\w+\s+(\S+)\s*\(")

# A spare flop stays out of the chains, with its scan input on its cluster's
# tie net, until a change uses it (specification, Spare cells). It is counted
# apart by that tie, so a used spare flop counts as a chained one.
tied_scan_input = re.compile(r"\.SI\(\s*\\?spare_low_")

def census(path):
    scan, spare, other = 0, 0, []
    cell = ""
    for line in open(path):
        found = instance.match(line)
        if found:
            cell, text = found.group(1), ""
            if re.match(r"DFF|DHL|DLL", cell):
                other.append(found.group(2).lstrip("\\"))
        if not cell.startswith("SDF"):
            continue
        text += line
        if ");" in line:
            if tied_scan_input.search(text):
                spare += 1
            else:
                scan += 1
            cell = ""
    return scan, spare, other

scan_flops, spare_flops, non_scan = census(netlist)
if level == "top":
    tiles = re.findall(r"^\s*tsa_tile\s+(\S+)\s*\(", open(netlist).read(), re.MULTILINE)
    tile_scan, tile_spare, tile_non_scan = census(tile_netlist)
    scan_flops += len(tiles) * tile_scan
    spare_flops += len(tiles) * tile_spare
    non_scan += [f"{name.lstrip(chr(92))}/{flop}" for name in tiles for flop in tile_non_scan]

# RECORDED STREAMS
records = [line.split() for line in open(streams)]
cycles = len(records)
chains = len(records[0][0])
driven = ["".join(record[0][chains - 1 - chain] for record in records) for chain in range(chains)]
sampled = ["".join(record[1][chains - 1 - chain] for record in records) for chain in range(chains)]
if sorted(expected) != list(range(chains)):
    fail(f"FAIL: the scan report lists chains {sorted(expected)}, the netlist has {chains}")

# CHAINS
# A chain's length is the smallest lag at which scan_out repeats scan_in, or
# its inverse, without a single miss. An X is a miss. Lags beyond half the
# pattern are not tried, so that at least half of it is compared.
flip = str.maketrans("01", "10")
measured = {}
for chain in range(chains):
    stream_in, stream_out = driven[chain], sampled[chain]
    reported = expected.get(chain, (0, 0))
    found = None
    for lag in range(1, cycles // 2 + 1):
        window = stream_in[:cycles - lag]
        if stream_out[lag:] == window:
            found = (lag, "true")
            break
        if stream_out[lag:] == window.translate(flip):
            found = (lag, "inverted")
            break
    text = f"chain {chain}: "
    if not found:
        lag = min(max(reported[0], 1), cycles - 1)
        window = stream_in[:cycles - lag]
        if reported[1] % 2:
            window = window.translate(flip)
        misses = sum(1 for bit, want in zip(stream_out[lag:], window) if bit != want)
        fail(text + f"FAIL: the pattern does not come through at any length up to {cycles // 2} "
             f"({misses} misses in {cycles - lag} bits at the reported length {reported[0]})")
        unknown = sum(1 for bit in stream_out[lag:] if bit not in "01")
        if unknown:
            fail(text + f"FAIL: X at scan_out after fill ({unknown} of {cycles - lag} bits at the reported length)")
        continue
    measured[chain] = found[0]
    text += (f"length {found[0]} {found[1]}, reported {reported[0]} {polarity(reported[1])}, "
             f"{cycles - found[0]} bits after fill without a miss or X")
    if (found[0], found[1]) != (reported[0], polarity(reported[1])):
        fail(text + ": FAIL: differs from the scan report")
    else:
        say(text + ": PASS")

# COMPLETENESS
if len(measured) < chains:
    fail(f"scan flops: FAIL: {scan_flops} in the netlist, {chains - len(measured)} of {chains} chains could not be measured")
elif sum(measured.values()) != scan_flops:
    fail(f"scan flops: FAIL: {scan_flops} in the netlist, {sum(measured.values())} on the measured chains")
else:
    say(f"scan flops: {scan_flops} in the netlist, {scan_flops} on the measured chains: PASS")
say(f"spare flops: {spare_flops} in the netlist, out of the chains")
for flop in non_scan:
    if re.search(r"reset_sync\.", flop):
        say(f"non-scan flop: {flop} (reset synchronizer)")
    else:
        fail(f"non-scan flop: {flop}: FAIL: not a reset synchronizer")
if not non_scan:
    say("non-scan flops: none")

verdict = "PASS" if not failures else f"FAIL ({len(failures)} failures, the first: {failures[0]})"
with open(summary, "w") as file:
    file.write(f"netlist {netlist}\n")
    if level == "top":
        file.write(f"tile netlist {tile_netlist}\n")
    file.write(f"pattern {cycles} cycles, {simulation}\n")
    file.write("\n".join(lines) + "\n")
    file.write(f"{level}: {verdict}\n")
print(f"{level}: {verdict}")
sys.exit(1 if failures else 0)
PYTHON
}

# One level on NETLIST, with the tile netlist beneath it at the top
run_level() {
  local level=$1 name=$2 netlist=$3
  local files=$netlist define=""
  for file in $netlist $tile_netlist $tile_report; do
    if [ ! -f $file ]; then
      echo "$level: FAIL: $file does not exist"
      return 1
    fi
  done
  if [ $level = top ]; then
    if [ ! -f $top_report ]; then
      echo "$level: FAIL: $top_report does not exist"
      return 1
    fi
    files="$netlist $tile_netlist"
    define=-DSCAN_SHIFT_TOP
  fi
  if [ $models = kit ] && grep -q -E '^ *(SDF|DFF|DHL|DLL)[[:alnum:]]*_ASAP7_75t_R ' $files; then
    echo "$level: FAIL: RVT flops or latches would run without the output delay of the wrappers"
    return 1
  fi

  # Twice the longest reported chain and a few cycles more
  local cycles=$((2 * $(longest_chain $level) + 16))
  local start=$SECONDS
  local verdict
  verdict=$(simulate $name $cycles $define $files)
  if [ -n "$verdict" ]; then
    echo "$level: $verdict"
    echo "$level: $verdict" > $out/$name.txt
    return 1
  fi
  local simulation="compiled and simulated in $((SECONDS - start)) s with $(iverilog -V 2>&1 | head -n 1)"
  if [ $models = kit ]; then
    simulation+=", the kit's models for every cell"
  fi
  echo "$level: $cycles shift cycles $simulation"
  judge $level $out/$name.streams $out/$name.txt $netlist $tile_netlist $tile_report $top_report "$simulation"
}

# BAD INPUT
# Each edit spoils one flop of a copy of the tile netlist, and the check must
# reject the copy for the reason that the edit causes. Up to SCAN_SHIFT_JOBS
# copies are simulated at once.
if [ $bad = yes ]; then
  mkdir -p $out/${prefix}bad
  spare_flops=$(grep -c -E '\.SI\( *\\?spare_low_' $tile_netlist)
  scan_flops=$(($(grep -c -E '^ *SDF[[:alnum:]]+_ASAP7_75t_' $tile_netlist) - spare_flops))
  declare -A reasons=(
    [tied_scan_input]="FAIL: the pattern does not come through"
    [floating_scan_input]="FAIL: X at scan_out after fill"
    [chain_cut_short]="scan flops: FAIL: $scan_flops in the netlist, $((scan_flops - 1)) on the measured chains"
  )
  for name in tied_scan_input floating_scan_input chain_cut_short; do
    sed -f $bad_cases/$name.sed $tile_netlist > $out/${prefix}bad/$name.v
    if cmp -s $tile_netlist $out/${prefix}bad/$name.v; then
      echo "tile: the edit changed nothing in $tile_netlist" > $out/${prefix}bad_$name.out
    else
      while [ $(jobs -r | wc -l) -ge ${SCAN_SHIFT_JOBS:-3} ]; do
        wait -n
      done
      run_level tile ${prefix}bad_$name $out/${prefix}bad/$name.v > $out/${prefix}bad_$name.out 2>&1 &
    fi
  done
  wait

  for name in tied_scan_input floating_scan_input chain_cut_short; do
    sed "s/^/scan-shift bad $name: /" $out/${prefix}bad_$name.out
    if grep -q -F -- "${reasons[$name]}" $out/${prefix}bad_$name.out && grep -q '^tile: FAIL' $out/${prefix}bad_$name.out; then
      echo "scan-shift bad $name: rejected as expected"
    else
      echo "scan-shift bad $name: FAIL: the bad netlist was not rejected with '${reasons[$name]}'"
      failed=1
    fi
  done
  exit $failed
fi

# LEVELS
for level in ${1:-tile top}; do
  case $level in
    tile) netlist=$tile_netlist ;;
    top) netlist=$top_netlist ;;
    *) echo "scan-shift: FAIL: unknown level $level"; exit 1 ;;
  esac
  run_level $level $prefix$level $netlist | sed 's/^/scan-shift /'
  [ ${PIPESTATUS[0]} -eq 0 ] || failed=1
done

exit $failed
