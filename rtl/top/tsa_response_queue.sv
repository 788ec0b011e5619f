// Completion word queue and the cmd_rsp port register.
module tsa_response_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // completions, up to three in one cycle
  input  logic        matmul_valid,
  input  logic [11:0] matmul_word,
  input  logic        fill_valid,
  input  logic [11:0] fill_word,
  input  logic        malformed_valid,
  input  logic [11:0] malformed_word,

  output logic        cmd_rsp_valid,
  input  logic        cmd_rsp_ready,
  output logic [15:0] cmd_rsp_data,
  output logic        response_taken
);

  localparam int DEPTH = 16;

  // Sixteen entries hold every command in flight, so a completion is never
  // refused and the sources need no back-pressure.
  logic [11:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic [1:0]  push_count;

  assign push_count = {1'b0, matmul_valid} + {1'b0, fill_valid} + {1'b0, malformed_valid};

  // ENTRY WRITE
  // The completions come late from the trackers, so no gate waits for them.
  // The free entries at the write pointer and the two after it are clocked in
  // every cycle from the pointer and the count, and each takes the word that
  // lands there. An entry that no completion reaches stays free, so the word
  // loaded into it is never read. An entry loads only at offsets 0 to 2, so
  // the word is chosen from the low two bits of its offset.
  logic [1:0] fill_offset;

  assign fill_offset = {1'b0, matmul_valid};

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [3:0]  offset;
    logic        entry_free;
    logic        entry_clock;
    logic [11:0] stored;

    assign offset = 4'(index) - write_pointer;
    assign entry_free = {1'b0, offset} < 5'(DEPTH) - count;

    tsa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (offset < 4'd3 && entry_free),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (matmul_valid && offset[1:0] == 2'd0) begin
        stored <= matmul_word;
      end else if (fill_valid && offset[1:0] == fill_offset) begin
        stored <= fill_word;
      end else begin
        stored <= malformed_word;
      end
    end

    assign entry[index] = stored;
  end

  // PORT REGISTER
  logic        valid_q;
  logic [11:0] word_q;
  logic        load;

  assign cmd_rsp_valid = valid_q & rst_n;
  assign response_taken = cmd_rsp_valid & cmd_rsp_ready;
  assign load = (count != 5'd0) & (!valid_q | cmd_rsp_ready);
  assign cmd_rsp_data = {4'd0, word_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      word_q <= 12'd0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (load) begin
        valid_q <= 1'b1;
      end else if (cmd_rsp_ready) begin
        valid_q <= 1'b0;
      end

      if (load) begin
        word_q <= entry[read_pointer];
        read_pointer <= read_pointer + 4'd1;
      end

      write_pointer <= write_pointer + {2'd0, push_count};
      count <= count + {3'd0, push_count} - {4'd0, load};
    end
  end

  // ASSERTIONS
  response_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !((count + {3'd0, push_count}) > 5'(DEPTH)));

endmodule
