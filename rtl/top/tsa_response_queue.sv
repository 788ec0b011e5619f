// Completion word queue and the cmd_rsp port register.
module tsa_response_queue (
  input  logic        clk,
  input  logic        rst_n,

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
  logic [3:0]  fill_index;
  logic [3:0]  malformed_index;
  logic [1:0]  push_count;

  assign fill_index = write_pointer + {3'd0, matmul_valid};
  assign malformed_index = fill_index + {3'd0, fill_valid};
  assign push_count = {1'b0, matmul_valid} + {1'b0, fill_valid} + {1'b0, malformed_valid};

  // ENTRY WRITE
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (matmul_valid && (write_pointer == 4'(index))) begin
        entry[index] <= matmul_word;
      end else if (fill_valid && (fill_index == 4'(index))) begin
        entry[index] <= fill_word;
      end else if (malformed_valid && (malformed_index == 4'(index))) begin
        entry[index] <= malformed_word;
      end
    end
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
