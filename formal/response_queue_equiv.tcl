yosys -import

set copy $::env(QUEUE_COPY)
set check $::env(QUEUE_CHECK)
set timeout $::env(PROOF_TIMEOUT)
set steps $::env(PROOF_STEPS)

# READ
# The edited copy is the same RTL with one line changed and the module named
# tsa_response_queue_mutant. The clock gate cell is the simulation model of
# the kit's ICG, a latch open while clk is low and an AND gate.
read_slang --top tsa_response_queue_equiv formal/tsa_response_queue_equiv.sv \
  rtl/top/tsa_response_queue.sv $copy rtl/lib/tsa_clock_gate.sv sim/asap7_cells.sv
hierarchy -top tsa_response_queue_equiv
yosys proc
flatten
opt_clean
select -assert-count 32 {t:$dlatch}
select -assert-count 32 {t:$dff} {t:$dffe} %u w:clk {%co1:+[CLK]} %d

# CLOCK GATES
# Every flop on a gated clock becomes a flop on clk that loads while the
# latch's input (ENA or SE) is high at the rising edge. This is the formal
# model of the ICG, and it holds because the latch is closed while clk is high.
# The latch's input is first freed of its undefined value for clk high, which
# the sampled input never takes, so that clk is left driving clock pins alone.
opt_expr -mux_undef
formalff -declockgate
opt_clean
select -assert-none {t:$dlatch}
select -assert-count 32 {t:$dffe}
select -assert-none {t:$dff} {t:$dffe} %u w:clk {%co1:+[CLK]} %d

# INPUT ASSUMPTION
# The original's own response_overflow assertion is the only assumption. It
# stands for the command port's rule that every accepted command returns
# exactly one completion word and that at most 16 commands are in flight until
# their words are taken (interface note, Completion), so the queue never holds
# more than 16 words with a cycle's pushes. The copy's instance stays an
# assertion. async2sync samples a clocked check at clk, so the check falls one
# step after the values it reads.
select -assert-count 2 {t:$check} r:FLAVOR=assert %i c:gold.response_overflow c:gate.response_overflow %u %i
chformal -assert2assume c:gold.response_overflow
if {$check eq "transfer"} {
  chformal -remove -assert {t:$check} c:same_transfer %d
  select -assert-count 1 {t:$check} r:FLAVOR=assert %i
}
async2sync
chformal -lower
select -assert-none {t:$check}
opt_clean
select -assert-none w:clk {%co1:-[CLK]} {c:*} %i

# PROOF
# Step 1 is a reset cycle with every register free, and the assertions are
# checked from step 2 on. The transfer check alone is not inductive, so it is
# a bounded search for a counterexample.
set shown {-show-ports -show gold.write_pointer -show gold.count -show gold_data -show gate_data -show gold_taken
  -show gold.g_entry[8].stored -show gate.g_entry[8].stored}
if {$check eq "transfer"} {
  set induction -tempinduct-baseonly
} else {
  set induction -tempinduct
}
sat $induction -prove-asserts -set-assumes -seq 1 -set-at 1 rst_n 0 -maxsteps $steps -timeout $timeout {*}$shown
