yosys -import

set root $::env(BOUND_ROOT)
set fifo $::env(BOUND_FIFO)
set staged $::env(BOUND_STAGED)

# READ
# The harness reads the kind FIFO's entries by hierarchical name, which needs
# them as flops rather than a memory. The clock gate cell is the simulation
# model of the kit's ICG, a latch open while clk is low and an AND gate.
read_slang --no-implicit-memories --blackboxed-module fakeram_256x128 --top tsa_result_bound -G STAGED=$staged \
  $root/formal/tsa_result_bound.sv $root/rtl/top/tsa_lane_queue.sv $root/rtl/top/tsa_lane_control.sv $fifo \
  $root/rtl/top/tsa_small_fifo.sv $root/rtl/lib/tsa_sram_256x128.sv $root/rtl/lib/tsa_clock_gate.sv \
  $root/sim/asap7_cells.sv $root/sim/fakeram_256x128.sv
hierarchy -top tsa_result_bound
yosys proc
flatten

# BUFFER MACRO
# No check reads the buffer's data, so the macro is cut out and its read data
# becomes a free input.
select -assert-count 1 t:fakeram_256x128
delete t:fakeram_256x128
setundef -undriven -expose
opt_clean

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
select -assert-none {t:$dff} {t:$dffe} %u w:clk {%co1:+[CLK]} %d

# ASSUMPTION
# The lane command queue's own overflow check is the only assumption. It
# stands for the sequencer's tracker, which issues a MATMUL only while fewer
# than eight are outstanding, and a lane's command leaves its queue before
# the MATMUL's lane_done, so a lane queue never holds more than eight.
select -assert-count 1 {t:$check} a:src=*tsa_lane_control.sv:207.* %i
chformal -assert2assume {t:$check} a:src=*tsa_lane_control.sv:207.* %i

# The shift handshake of the lane control is not part of the bound, and the
# free table grant does not keep it, so its check is dropped.
select -assert-count 1 {t:$check} a:src=*tsa_lane_control.sv:209.* %i
chformal -remove {t:$check} a:src=*tsa_lane_control.sv:209.* %i

async2sync
chformal -lower
select -assert-none {t:$check}
opt_clean
select -assert-none w:clk {%co1:-[CLK]} {c:*} %i
