yosys -import

set timeout $::env(PROOF_TIMEOUT)
set steps $::env(PROOF_STEPS)

source formal/result_bound_prepare.tcl

# PROOF
# Step 1 is a reset cycle with every register free, and the checks are
# proven from step 2 on.
sat -tempinduct -prove-asserts -set-assumes -seq 1 -set-at 1 rst_n 0 -maxsteps $steps -timeout $timeout \
  -show u_fifo.tile_count -show u_fifo.stored_words -show u_fifo.u_kinds.count -show beat_index \
  -show next_index -show u_queue.count -show drain_ready -show array_hold -show drain_valid -show push
