// Command side of the top: command decode, ingress, fill router, sequencer and completions.
module tsa_command (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // command port
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  output logic         cmd_rsp_valid,
  input  logic         cmd_rsp_ready,
  output logic [15:0]  cmd_rsp_data,

  // ingress
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // tile command ports
  output logic [3:0]   seq_valid,
  input  logic [3:0]   seq_ready,
  output logic [1:0]   seq_op,
  output logic [7:0]   seq_p_addr,
  output logic [2:0]   seq_p_row,
  output logic [7:0]   seq_q_addr,
  output logic [7:0]   seq_k_strips,
  output logic         seq_wait,

  // tile fill ports
  output logic [3:0]   fill_valid,
  input  logic [3:0]   fill_ready,
  output logic [7:0]   fill_buffer,
  output logic [31:0]  fill_addr,
  output logic [511:0] fill_data,

  // result path
  output logic [3:0]   lane_cmd_valid,
  output logic         lane_cmd_split,
  output logic         lane_cmd_requant,
  output logic [5:0]   lane_cmd_channel,
  input  logic [3:0]   lane_done,

  // status
  output logic         status_busy,
  output logic         status_malformed,
  output logic         status_framing,
  input  logic         clear_errors
);

  // INPUT STAGE
  logic        response_taken;
  logic        fill_room;
  logic        matmul_room;
  logic        head_valid;
  logic [51:0] head_command;
  logic        head_is_fill;
  logic        head_is_matmul;
  logic        head_malformed;
  logic        head_move;
  logic        stage_empty;

  tsa_command_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .response_taken (response_taken),
    .fill_room      (fill_room),
    .matmul_room    (matmul_room),
    .head_valid     (head_valid),
    .head_command   (head_command),
    .head_is_fill   (head_is_fill),
    .head_is_matmul (head_is_matmul),
    .head_malformed (head_malformed),
    .head_move      (head_move),
    .stage_empty    (stage_empty),
    .busy           (status_busy)
  );

  logic fill_push;
  logic matmul_request;
  logic malformed_done;

  assign fill_push = head_move & head_is_fill & !head_malformed;
  assign matmul_request = head_move & head_is_matmul & !head_malformed;
  assign malformed_done = head_move & head_malformed;

  // INGRESS
  logic        room_for_beat;
  logic        room_for_two;
  logic        beat_take;
  logic [3:0]  beat_targets;
  logic [7:0]  beat_address;
  logic [1:0]  beat_buffer;
  logic        beat_last;
  logic [3:0]  strip_done;
  logic [11:0] fill_outstanding;
  logic        fill_done;
  logic [7:0]  fill_done_tag;
  logic        fill_done_framing;

  tsa_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fill_push        (fill_push),
    .fill_fields      (head_command[32:2]),
    .fill_room        (fill_room),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tlast     (s_axis_tlast),
    .room_for_beat    (room_for_beat),
    .room_for_two     (room_for_two),
    .beat_take        (beat_take),
    .beat_targets     (beat_targets),
    .beat_address     (beat_address),
    .beat_buffer      (beat_buffer),
    .beat_last        (beat_last),
    .strip_done       (strip_done),
    .fill_outstanding (fill_outstanding),
    .retire_valid     (fill_done),
    .retire_tag       (fill_done_tag),
    .retire_framing   (fill_done_framing)
  );

  // FILL ROUTER
  tsa_fill_router u_fill_router (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .beat_take      (beat_take),
    .beat_targets   (beat_targets),
    .beat_address   (beat_address),
    .beat_buffer    (beat_buffer),
    .beat_last      (beat_last),
    .room_for_beat  (room_for_beat),
    .room_for_two   (room_for_two),
    .strip_done     (strip_done),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_buffer    (fill_buffer),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data)
  );

  // SEQUENCER
  logic       issue_idle;
  logic       matmul_done;
  logic [7:0] matmul_done_tag;

  tsa_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .matmul_request   (matmul_request),
    .matmul_fields    (head_command[51:2]),
    .matmul_room      (matmul_room),
    .issue_idle       (issue_idle),
    .fill_outstanding (fill_outstanding),
    .strip_done       (strip_done),
    .seq_valid        (seq_valid),
    .seq_ready        (seq_ready),
    .seq_op           (seq_op),
    .seq_p_addr       (seq_p_addr),
    .seq_p_row        (seq_p_row),
    .seq_q_addr       (seq_q_addr),
    .seq_k_strips     (seq_k_strips),
    .seq_wait         (seq_wait),
    .lane_cmd_valid   (lane_cmd_valid),
    .lane_cmd_split   (lane_cmd_split),
    .lane_cmd_requant (lane_cmd_requant),
    .lane_cmd_channel (lane_cmd_channel),
    .lane_done        (lane_done),
    .retire_valid     (matmul_done),
    .retire_tag       (matmul_done_tag)
  );

  // COMPLETIONS
  // Completion word, high to low: framing, malformed, opcode, tag
  tsa_response_queue u_response_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .matmul_valid    (matmul_done),
    .matmul_word     ({2'b00, 2'd1, matmul_done_tag}),
    .fill_valid      (fill_done),
    .fill_word       ({fill_done_framing, 1'b0, 2'd0, fill_done_tag}),
    .malformed_valid (malformed_done),
    .malformed_word  ({1'b0, 1'b1, head_command[1:0], head_command[9:2]}),
    .cmd_rsp_valid   (cmd_rsp_valid),
    .cmd_rsp_ready   (cmd_rsp_ready),
    .cmd_rsp_data    (cmd_rsp_data),
    .response_taken  (response_taken)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_malformed <= 1'b0;
      status_framing <= 1'b0;
    end else begin
      if (malformed_done) begin
        status_malformed <= 1'b1;
      end else if (clear_errors) begin
        status_malformed <= 1'b0;
      end

      if (fill_done && fill_done_framing) begin
        status_framing <= 1'b1;
      end else if (clear_errors) begin
        status_framing <= 1'b0;
      end
    end
  end

  // ISSUE LATENCY
  // A well-formed MATMUL accepted into an empty input stage in cycle c, which
  // finds in c + 1 an empty MATMUL queue, room in the tracker, its tiles
  // ready and no earlier FILL outstanding to them (or no wait bit), drives
  // seq_valid on every tile of its mask in c + 2.
  logic       prompt_accept;
  logic [3:0] request_mask;
  logic       request_clear;
  logic       prompt_issue;

  assign prompt_accept = cmd_valid & cmd_ready & stage_empty;
  assign request_mask = head_command[13:10];

  always_comb begin
    request_clear = 1'b1;
    for (int tile = 0; tile < 4; tile++) begin
      if (request_mask[tile] && head_command[51] && (fill_outstanding[3 * tile +: 3] != {2'd0, strip_done[tile]})) begin
        request_clear = 1'b0;
      end
    end
  end

  assign prompt_issue = head_valid
                      & head_is_matmul
                      & !head_malformed
                      & issue_idle
                      & request_clear
                      & ((~request_mask | seq_ready) == 4'b1111);

  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(prompt_accept, 2) && $past(prompt_issue, 1) && ((seq_valid & $past(request_mask, 1)) != $past(request_mask, 1))));

endmodule
