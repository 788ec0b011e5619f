#!/bin/bash
# Usage: scripts/four_state.sh [--bad]
set -u
out=${FOUR_STATE_BUILD:-build/four_state}
netlist=${FOUR_STATE_NETLIST:-${TOP:-build/tsa_top}/1_synth.v}
tile_netlist=${FOUR_STATE_TILE_NETLIST:-}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
testbench=tb/tsa_four_state_tb.sv
bad_edit=tests/cases/four_state_bad/valid_without_reset.sed
mkdir -p $out
failed=0

for tool in iverilog vvp python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "four-state: FAIL: $tool not found"
    exit 1
  fi
done

# Prints the testbench verdict for one design, or why there is none
simulate() {
  local name=$1
  shift
  if ! iverilog -g2012 -gno-assertions -s tsa_four_state_tb -o $out/$name.vvp $testbench "$@" \
      > $out/$name.compile.log 2>&1; then
    echo "FAIL: compile error (see $out/$name.compile.log)"
    return
  fi

  # Icarus 12 leaves the delayed inputs of the kit flops' timing checks
  # undriven, which holds every flop of the netlist at X.
  if grep -q 'will not be driven' $out/$name.compile.log; then
    echo "FAIL: $(iverilog -V 2>&1 | head -n 1) leaves kit cell inputs undriven (see $out/$name.compile.log)"
    return
  fi
  if ! timeout 600 vvp -n $out/$name.vvp > $out/$name.log 2>&1; then
    echo "FAIL: simulation error or time-out (see $out/$name.log)"
    return
  fi
  grep -m 1 -E '^(PASS|FAIL)' $out/$name.log || echo "FAIL: no verdict (see $out/$name.log)"
}

report() {
  echo "four-state $1: $2"
  [[ $2 == PASS ]] || failed=1
}

rtl_files=$(find rtl -name '*.sv' | sort)

# BAD INPUT
# The egress valid register loses its reset, so it must be seen unknown.
if [ "${1:-}" = --bad ]; then
  mkdir -p $out/bad
  sed -f $bad_edit rtl/top/tsa_egress.sv > $out/bad/tsa_egress.sv
  if cmp -s rtl/top/tsa_egress.sv $out/bad/tsa_egress.sv; then
    echo "four-state bad: FAIL: the edit changed nothing in rtl/top/tsa_egress.sv"
    exit 1
  fi
  verdict=$(simulate bad $(echo "$rtl_files" | grep -v '/tsa_egress\.sv$') $out/bad/tsa_egress.sv sim/*.sv)
  echo "four-state bad: $verdict"
  if [[ $verdict == "FAIL: m_axis_tvalid unknown at"* ]]; then
    echo "four-state bad: rejected as expected"
    exit 0
  fi
  echo "four-state bad: FAIL: the check did not reject the bad input"
  exit 1
fi

# RTL
report RTL "$(simulate rtl $rtl_files sim/*.sv)"

# NETLIST
# The kit has Verilog for its RVT cells only. Each LVT cell of the netlist is
# simulated as a thin wrapper around the RVT model with the same function,
# written to the build folder, and the kit files are read in place. The tiles
# are black boxes in the synthesized top, so their RTL is compiled with it;
# a routed top is compiled with the routed tile.
tile_sources="rtl/tile/*.sv rtl/lib/*.sv"
[ -n "$tile_netlist" ] && tile_sources=$tile_netlist
if [ ! -f $netlist ]; then
  echo "four-state netlist: FAIL: $netlist does not exist"
  failed=1
elif [ -n "$tile_netlist" ] && [ ! -f $tile_netlist ]; then
  echo "four-state netlist: FAIL: $tile_netlist does not exist"
  failed=1
else
  mkdir -p $out/netlist
  kit_files=$(ls $kit/asap7sc7p5t_*_RVT_*.v $kit/empty.v)
  python3 - $kit_files > $out/netlist/lvt_wrappers.v <<'PYTHON'
import re
import sys

print("`timescale 1ns/10ps")
for path in sys.argv[1:]:
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines):
        # Fill and tap cells have no ports.
        empty = re.match(r"\s*module\s+(\w+)_ASAP7_75t_R\s*;", line)
        if empty:
            print(f"module {empty.group(1)}_ASAP7_75t_L;\nendmodule")
            continue
        header = re.match(r"\s*module\s+(\w+)_ASAP7_75t_R\s*\((.*)\)\s*;", line)
        if not header:
            continue
        cell, ports = header.group(1), [port.strip() for port in header.group(2).split(",")]
        declarations = []
        for declaration in lines[number + 1:]:
            if not re.match(r"\s*(input|output)\b", declaration):
                break
            declarations.append("  " + declaration.strip())
        connections = ", ".join(f".{port}({port})" for port in ports)
        print(f"module {cell}_ASAP7_75t_L ({', '.join(ports)});")
        print("\n".join(declarations))
        print(f"  {cell}_ASAP7_75t_R rvt ({connections});")
        print("endmodule")
PYTHON
  report netlist "$(simulate netlist $netlist $tile_sources sim/fakeram*.sv \
    $out/netlist/lvt_wrappers.v $kit_files)"
fi

exit $failed
