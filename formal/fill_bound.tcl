yosys -import

set source $::env(FILL_SOURCE)
set revision $::env(FILL_REVISION)
set limit $::env(FILL_LIMIT)
set timeout $::env(PROOF_TIMEOUT)
set steps $::env(PROOF_STEPS)

# READ
# FILL_SOURCE is a folder with the tile RTL of one revision. The clock gate
# cell is the simulation model of the kit's ICG.
read_slang --top tsa_fill_bound -G QUEUE_LIMIT=$limit formal/tsa_fill_bound.sv \
  $source/tsa_tile_fill_queue.sv $source/tsa_tile_sequencer.sv rtl/lib/tsa_clock_gate.sv sim/asap7_cells.sv
hierarchy -top tsa_fill_bound
yosys proc
flatten
opt_clean

# CLOCK GATES
# Every flop on a gated clock becomes a flop on clk that loads while the
# latch's input is high at the rising edge, as in the other proofs. The gated
# flops hold strip data, which no check reads.
opt_expr -mux_undef
formalff -declockgate
opt_clean
select -assert-none {t:$dlatch}
select -assert-none {t:$dff} {t:$dffe} %u w:clk {%co1:+[CLK]} %d

# CHECKS
# The harness checks stand for any form of the queue. The fill queue's own
# checks and the sequencer's grant checks are proven as well. The result
# handoff checks need the drain's shadow registers, which are free here, so
# they are dropped.
select -assert-count 3 {t:$check} c:queue_limit c:no_strip_lost c:write_from_queue %u %u %i
select -assert-count 1 {t:$check} c:u_sequencer.read_fill_exclusive %i
if {$revision eq "A1"} {
  select -assert-count 1 {t:$check} c:u_sequencer.even_fill_only_when_held %i
}
select -assert-count 2 {t:$check} c:u_sequencer.result_not_overwritten c:u_sequencer.load_after_copy %u %i
chformal -remove c:u_sequencer.result_not_overwritten c:u_sequencer.load_after_copy
select -list {t:$check} r:FLAVOR=assert %i

# async2sync samples a clocked RTL check at clk, so it fails one step after
# the values that it reads.
async2sync
chformal -lower
select -assert-none {t:$check}
opt_clean
select -assert-none w:clk {%co1:-[CLK]} {c:*} %i

# PROOF
# Step 1 is a reset cycle with every register free, and the checks are
# proven from step 2 on.
sat -tempinduct -prove-asserts -set-assumes -seq 1 -set-at 1 rst_n 0 -maxsteps $steps -timeout $timeout \
  -show rst_n -show launch -show u_queue.fill_valid -show u_queue.fill_ready -show u_queue.input_valid \
  -show u_queue.queue_count -show strips_owed -show u_sequencer.phase_odd -show u_sequencer.array_hold -show fill_write
