// Result lanes, split-K reduction, requantization, result buffers and egress.
module tsa_result_path #(
  parameter int ROWS = 3   // array rows, 3 or 4: 4 * ROWS drain beats an output
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // drain lanes, tile t in bits 64t+63:64t
  input  logic [3:0]   drain_valid,
  input  logic [255:0] drain_data,
  input  logic [3:0]   drain_last,
  output logic [3:0]   drain_ready,

  // lane commands, pushed as a MATMUL issues
  input  logic [3:0]   lane_cmd_valid,
  input  logic         lane_cmd_split,
  input  logic         lane_cmd_requant,
  input  logic [5:0]   lane_cmd_channel,
  output logic [3:0]   lane_done,

  // shift table register port
  input  logic         shift_write,
  input  logic [5:0]   shift_index,
  input  logic [4:0]   shift_value,
  output logic [4:0]   shift_read_value,

  // egress
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tid
);

  // LANE QUEUES AND COMMANDS
  logic [3:0]        queue_room;
  logic [3:0]        head_valid;
  logic [3:0][63:0]  head_data;
  logic [3:0]        head_last;
  logic [3:0]        pop;

  logic [3:0]        command_valid;
  logic [3:0]        command_split;
  logic [3:0]        command_requant;
  logic [3:0][3:0]   beat_index;
  logic [3:0]        shift_ready;
  logic [3:0][4:0]   lane_shift;

  logic [3:0]        lookup_request;
  logic [3:0][5:0]   lookup_index;
  logic [3:0]        lookup_grant;
  logic [4:0]        lookup_value;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tsa_lane_queue #(
      .DEPTH (7)    // four for the ready loop, three for a head start
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .drain_valid (drain_valid[lane]),
      .drain_data  (drain_data[64 * lane +: 64]),
      .drain_last  (drain_last[lane]),
      .pop         (pop[lane]),
      .head_valid  (head_valid[lane]),
      .head_data   (head_data[lane]),
      .head_last   (head_last[lane]),
      .room        (queue_room[lane])
    );

    tsa_lane_control #(
      .ROWS  (ROWS),
      .DEPTH (8)
    ) u_control (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .push           (lane_cmd_valid[lane]),
      .push_split     (lane_cmd_split),
      .push_requant   (lane_cmd_requant),
      .push_channel   (lane_cmd_channel),
      .beat_pop       (pop[lane]),
      .head_valid     (command_valid[lane]),
      .head_split     (command_split[lane]),
      .head_requant   (command_requant[lane]),
      .beat_index     (beat_index[lane]),
      .shift_ready    (shift_ready[lane]),
      .head_shift     (lane_shift[lane]),
      .lookup_request (lookup_request[lane]),
      .lookup_index   (lookup_index[lane]),
      .lookup_grant   (lookup_grant[lane]),
      .lookup_value   (lookup_value),
      .table_written  (shift_write)
    );

    assert property (@(posedge clk) disable iff (!rst_n) !head_valid[lane] || command_valid[lane]);
    assert property (@(posedge clk) disable iff (!rst_n) !pop[lane] || head_last[lane] == (beat_index[lane] == 4'(4 * ROWS - 1)));
  end

  // POP CONTROL
  // A split-K beat leaves all four queues together, once every lane has its
  // beat and a split-K command at its head. Its shift is lane 0's.
  logic [3:0] beat_present;
  logic       split_pop;

  assign beat_present = head_valid & command_valid;
  assign split_pop = &(beat_present & command_split) && shift_ready[0];
  assign pop = (beat_present & ~command_split & shift_ready) | {4{split_pop}};

  // SHIFT TABLE
  // One lane port, given in turn to the lanes that ask. Each lane asks once a
  // row, so a lane waits at most three cycles. The granted index is registered
  // and the table is read in the next cycle, which keeps the arbitration and
  // the 64-way select out of one cycle.
  logic [1:0] last_lookup;
  logic [1:0] lookup_lane;
  logic       lookup_found;
  logic [5:0] granted_index;

  always_comb begin
    lookup_found = 1'b0;
    lookup_lane = last_lookup;
    for (int step = 1; step <= 4; step++) begin
      if (!lookup_found && lookup_request[last_lookup + 2'(step)]) begin
        lookup_found = 1'b1;
        lookup_lane = last_lookup + 2'(step);
      end
    end
  end

  always_comb begin
    lookup_grant = 4'b0000;
    lookup_grant[lookup_lane] = lookup_found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lookup <= 2'd3;
    end else if (lookup_found) begin
      last_lookup <= lookup_lane;
    end
  end

  always_ff @(posedge clk) begin
    granted_index <= lookup_index[lookup_lane];
  end

  tsa_shift_table u_shift_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write          (shift_write),
    .write_index    (shift_index),
    .write_value    (shift_value),
    .register_value (shift_read_value),
    .lookup_index   (granted_index),
    .lookup_value   (lookup_value)
  );

  // SPLIT-K SUM
  // Lane 0 always passes this register, so its outputs stay in order when
  // split and plain commands alternate.
  logic        sum_valid;
  logic [63:0] sum_values;
  logic [3:0]  sum_index;
  logic        sum_requant;
  logic [4:0]  sum_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pop[0];
    end
  end

  // The sum is formed every cycle and the split decision only selects it,
  // since it arrives late from all four lanes.
  logic [63:0] split_sum;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      split_sum[32 * half +: 32] = (head_data[0][32 * half +: 32] + head_data[1][32 * half +: 32])
                                 + (head_data[2][32 * half +: 32] + head_data[3][32 * half +: 32]);
    end
  end

  logic sum_clock;

  tsa_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pop[0]),
    .test_enable (scan_en),
    .clk_gated   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_values <= split_pop ? split_sum : head_data[0];
    sum_index <= beat_index[0];
    sum_requant <= command_requant[0];
    sum_shift <= lane_shift[0];
  end

  // REQUANTIZATION
  logic [3:0]       lane_beat_valid;
  logic [3:0][63:0] lane_beat_values;
  logic [3:0][3:0]  lane_beat_index;
  logic [3:0]       lane_beat_requant;
  logic [3:0][4:0]  lane_beat_shift;

  assign lane_beat_valid[0] = sum_valid;
  assign lane_beat_values[0] = sum_values;
  assign lane_beat_index[0] = sum_index;
  assign lane_beat_requant[0] = sum_requant;
  assign lane_beat_shift[0] = sum_shift;

  for (genvar lane = 1; lane < 4; lane += 2) begin : g_direct
    assign lane_beat_valid[lane] = pop[lane] && !split_pop;
    assign lane_beat_values[lane] = head_data[lane];
    assign lane_beat_index[lane] = beat_index[lane];
    assign lane_beat_requant[lane] = command_requant[lane];
    assign lane_beat_shift[lane] = lane_shift[lane];
  end

  // LANE 2 PHASE REGISTER
  // Lanes 0 and 2 pass one register more than lanes 1 and 3. Tiles that run
  // in step then write their buffers in alternate cycles, so the egress finds
  // a buffer with a free port in every cycle.
  logic        phase_valid;
  logic [63:0] phase_values;
  logic [3:0]  phase_index;
  logic        phase_requant;
  logic [4:0]  phase_shift;
  logic        phase_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= pop[2] && !split_pop;
    end
  end

  tsa_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (pop[2]),
    .test_enable (scan_en),
    .clk_gated   (phase_clock)
  );

  always_ff @(posedge phase_clock) begin
    phase_values <= head_data[2];
    phase_index <= beat_index[2];
    phase_requant <= command_requant[2];
    phase_shift <= lane_shift[2];
  end

  assign lane_beat_valid[2] = phase_valid;
  assign lane_beat_values[2] = phase_values;
  assign lane_beat_index[2] = phase_index;
  assign lane_beat_requant[2] = phase_requant;
  assign lane_beat_shift[2] = phase_shift;

  // RESULT BUFFERS
  logic [3:0]            buffer_room;
  logic [3:0]            read_request;
  logic [3:0]            read_last;
  logic [3:0]            read_grant;
  logic [3:0][127:0]     read_word;
  logic [3:0][127:0]     held_word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_buffer
    logic [63:0] result_values;

    // The lane's beat and its shift leave flops (the queue head and the lane's
    // shift register, the phase register or the split-K sum), so the beat is
    // requantized on its way into the packing slots, in the same cycle.
    tsa_requant_lane u_requant (
      .clk           (clk),
      .beat_values   (lane_beat_values[lane]),
      .beat_requant  (lane_beat_requant[lane]),
      .beat_shift    (lane_beat_shift[lane]),
      .result_values (result_values)
    );

    tsa_result_fifo #(
      .ROWS (ROWS)
    ) u_fifo (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .beat_valid     (lane_beat_valid[lane]),
      .beat_index     (lane_beat_index[lane]),
      .beat_requant   (lane_beat_requant[lane]),
      .beat_values    (result_values),
      .room           (buffer_room[lane]),
      .output_written (lane_done[lane]),
      .read_request   (read_request[lane]),
      .read_last      (read_last[lane]),
      .read_grant     (read_grant[lane]),
      .read_word      (read_word[lane]),
      .held_word      (held_word[lane])
    );
  end

  // EGRESS
  logic egress_stall;

  tsa_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_request),
    .read_last     (read_last),
    .read_grant    (read_grant),
    .read_word     (read_word),
    .held_word     (held_word),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .stall         (egress_stall)
  );

  // DRAIN READY
  // A stalled egress holds every tile. The stall is registered in the egress,
  // so drain_ready falls two cycles after the stall cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ready <= 4'b0000;
    end else begin
      drain_ready <= queue_room & buffer_room & {4{!egress_stall}};
    end
  end

endmodule
