// MATMUL queue, issue to the tiles and MATMUL completion.
module tsa_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // MATMUL from the input stage
  input  logic        matmul_request,
  input  logic [49:0] matmul_fields,    // command bits 51:2
  output logic        matmul_room,
  output logic        issue_idle,        // queue empty and tracker not full

  // FILL progress for the wait bit
  input  logic [11:0] fill_outstanding,
  input  logic [3:0]  strip_done,

  // tile command ports
  output logic [3:0]  seq_valid,
  input  logic [3:0]  seq_ready,
  output logic [1:0]  seq_op,
  output logic [7:0]  seq_p_addr,
  output logic [2:0]  seq_p_row,
  output logic [7:0]  seq_q_addr,
  output logic [7:0]  seq_k_strips,
  output logic        seq_wait,

  // result path
  output logic [3:0]  lane_cmd_valid,
  output logic        lane_cmd_split,
  output logic        lane_cmd_requant,
  output logic [5:0]  lane_cmd_channel,
  input  logic [3:0]  lane_done,

  // completion
  output logic        retire_valid,
  output logic [7:0]  retire_tag
);

  localparam int DEPTH = 4;
  localparam int TRACKER_DEPTH = 8;

  // MATMUL FIELDS
  // tag, mask, op, P address, Q address, first P row, K, split, requantize, channel, wait
  localparam int FIELD_BITS = 50;

  logic [FIELD_BITS-1:0] request_fields;
  logic [3:0]            request_mask;
  logic                  request_wait;

  assign request_fields = matmul_fields;
  assign request_mask = matmul_fields[11:8];
  assign request_wait = matmul_fields[49];

  // Earlier FILLs that a request still waits for, per tile. A strip_done in
  // this cycle is already taken off.
  logic [2:0] fills_ahead [4];

  for (genvar tile = 0; tile < 4; tile++) begin : g_fills_ahead
    assign fills_ahead[tile] = fill_outstanding[3 * tile +: 3] - {2'd0, strip_done[tile]};
  end

  // QUEUE
  // Every request is written into the slot at the write pointer, and the
  // pointer moves only when the request is not issued at once. This keeps
  // seq_ready out of the slot enables.
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic                  queue_empty;
  logic [FIELD_BITS-1:0] queue_fields [DEPTH];
  logic [2:0]            queue_wait_count [DEPTH][4];
  logic                  queue_push;
  logic                  queue_pop;

  assign queue_empty = (write_pointer == read_pointer);
  assign matmul_room = ((write_pointer - read_pointer) < 3'(DEPTH));

  for (genvar index = 0; index < DEPTH; index++) begin : g_queue
    logic                  queue_clock;
    logic [FIELD_BITS-1:0] fields;

    tsa_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (matmul_request & (write_pointer[1:0] == 2'(index))),
      .test_enable (scan_en),
      .clk_gated   (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      fields <= request_fields;
    end

    assign queue_fields[index] = fields;

    // Wait counts start at the FILLs outstanding to each tile of the mask
    // and fall with every FILL end on that tile, which come in FILL order.
    for (genvar tile = 0; tile < 4; tile++) begin : g_wait_count
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_wait_count[index][tile] <= 3'd0;
        end else if (matmul_request && (write_pointer[1:0] == 2'(index))) begin
          queue_wait_count[index][tile] <= (request_wait & request_mask[tile]) ? fills_ahead[tile] : 3'd0;
        end else if (strip_done[tile] && (queue_wait_count[index][tile] != 3'd0)) begin
          queue_wait_count[index][tile] <= queue_wait_count[index][tile] - 3'd1;
        end
      end
    end
  end

  // ISSUE
  // An empty queue lets the request issue in the cycle that it arrives, so a
  // MATMUL accepted in cycle c reaches seq_valid in c + 2.
  logic [FIELD_BITS-1:0] head_fields;
  logic [3:0]            head_wait_clear;
  logic [3:0]            request_wait_clear;
  logic [FIELD_BITS-1:0] issue_fields;
  logic [3:0]            issue_mask;
  logic                  issue_candidate;
  logic                  issue_wait_clear;
  logic                  tracker_room;
  logic                  issue;

  assign head_fields = queue_fields[read_pointer[1:0]];

  for (genvar tile = 0; tile < 4; tile++) begin : g_wait_clear
    logic [2:0] head_count;
    assign head_count = queue_wait_count[read_pointer[1:0]][tile];
    assign head_wait_clear[tile] = (head_count == 3'd0) | ((head_count == 3'd1) & strip_done[tile]);
    assign request_wait_clear[tile] = !request_wait | !request_mask[tile] | (fills_ahead[tile] == 3'd0);
  end

  assign issue_fields = queue_empty ? request_fields : head_fields;
  assign issue_mask = issue_fields[11:8];
  assign issue_candidate = queue_empty ? matmul_request : 1'b1;
  assign issue_wait_clear = queue_empty ? (request_wait_clear == 4'b1111) : (head_wait_clear == 4'b1111);

  // seq_ready is taken at the pin. The tile's watermark leaves room for the
  // command that this issue launches.
  assign issue = issue_candidate
               & issue_wait_clear
               & tracker_room
               & ((~issue_mask | seq_ready) == 4'b1111);

  assign queue_push = matmul_request & !(queue_empty & issue);
  assign queue_pop = !queue_empty & issue;
  assign issue_idle = queue_empty & tracker_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 3'd1;
      end

      if (queue_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // COMMAND REGISTERS
  logic issue_clock;
  logic [3:0] valid_q;

  tsa_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .clk_gated   (issue_clock)
  );

  // The fields for the tile pins are held inverted, so that the kit's flops,
  // which have only an inverted output, drive the pins without inverters.
  logic [7:0]  issued_tag;
  logic [28:0] tile_fields_inverted;

  assign {seq_op, seq_p_addr, seq_q_addr, seq_p_row, seq_k_strips} = ~tile_fields_inverted;

  always_ff @(posedge issue_clock) begin
    issued_tag <= issue_fields[7:0];
    tile_fields_inverted <= ~{issue_fields[13:12], issue_fields[21:14], issue_fields[29:22], issue_fields[32:30], issue_fields[40:33]};
    lane_cmd_split <= issue_fields[41];
    lane_cmd_requant <= issue_fields[42];
    lane_cmd_channel <= issue_fields[48:43];
    seq_wait <= issue_fields[49];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 4'd0;
    end else begin
      valid_q <= {4{issue}} & issue_mask;
    end
  end

  assign seq_valid = valid_q;
  assign lane_cmd_valid = valid_q;

  // TRACKER
  // Issued MATMULs in issue order, each with the lanes that must report
  // lane_done. A split-K MATMUL expects lane 0 only. The tracker is written
  // from the command registers one cycle after the issue, which keeps the
  // late seq_ready out of its slot enables.
  logic [3:0] tracker_write;
  logic [3:0] tracker_read;
  logic [7:0] tracker_tag [TRACKER_DEPTH];
  logic [3:0] tracker_lanes [TRACKER_DEPTH];
  logic       tracker_push;
  logic [3:0] tracker_used;
  logic [3:0] issued_lanes;
  logic [3:0] head_lanes;
  logic [3:0] lane_done_q;
  logic [3:0] lane_count [4];      // lane_done pulses not yet matched
  logic [3:0] lane_pending;

  assign tracker_push = (valid_q != 4'd0);
  assign tracker_used = tracker_write - tracker_read;
  assign tracker_room = ((tracker_used + {3'd0, tracker_push}) < 4'(TRACKER_DEPTH));
  assign issued_lanes = lane_cmd_split ? 4'b0001 : valid_q;
  assign head_lanes = tracker_lanes[tracker_read[2:0]];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_pending
    assign lane_pending[lane] = (lane_count[lane] != 4'd0);
  end

  assign retire_valid = (tracker_write != tracker_read) & ((~head_lanes | lane_pending) == 4'b1111);
  assign retire_tag = tracker_tag[tracker_read[2:0]];

  for (genvar index = 0; index < TRACKER_DEPTH; index++) begin : g_tracker
    logic       tracker_clock;
    logic [7:0] tag;
    logic [3:0] lanes;

    tsa_clock_gate u_tracker_gate (
      .clk         (clk),
      .enable      (tracker_push && tracker_write[2:0] == 3'(index)),
      .test_enable (scan_en),
      .clk_gated   (tracker_clock)
    );

    always_ff @(posedge tracker_clock) begin
      tag <= issued_tag;
      lanes <= issued_lanes;
    end

    assign tracker_tag[index] = tag;
    assign tracker_lanes[index] = lanes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_write <= 4'd0;
      tracker_read <= 4'd0;
      lane_done_q <= 4'd0;
    end else begin
      if (tracker_push) begin
        tracker_write <= tracker_write + 4'd1;
      end

      if (retire_valid) begin
        tracker_read <= tracker_read + 4'd1;
      end

      lane_done_q <= lane_done;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_count[lane] <= 4'd0;
      end else begin
        lane_count[lane] <= lane_count[lane]
                          + {3'd0, lane_done_q[lane]}
                          - {3'd0, retire_valid & head_lanes[lane]};
      end
    end
  end

  // ASSERTIONS
  matmul_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(matmul_request && !matmul_room));

  tracker_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(tracker_push && (tracker_used == 4'(TRACKER_DEPTH))));

endmodule
