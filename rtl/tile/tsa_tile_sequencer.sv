// Read sequencing, read/fill grant and bank addresses of one tile.
module tsa_tile_sequencer #(
  parameter int ROWS = 3
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  drain_ready,

  // COMMAND HEAD
  input  logic                  command_valid,
  input  logic [1:0]            command_op,
  input  logic [5:0]            command_p_base,
  input  logic [5:0]            command_q_base,
  input  logic [2:0]            command_p_row,
  input  logic [7:0]            command_k_strips,
  input  logic [1:0]            command_fills_ahead,
  output logic                  command_taken,

  // FILL HEAD
  input  logic                  fill_head_valid,
  input  logic [2:0]            fill_head_buffer, // one-hot W, A, G
  input  logic [7:0]            fill_head_address,
  output logic                  fill_write,

  // BANKS (W 0 to 3, A 4 to 7, G 8 to 11)
  output logic [11:0]           bank_enable,
  output logic [11:0]           bank_write,
  output logic [11:0][7:0]      bank_address,

  // EDGE REGISTER CONTROL
  output logic                  edge_load,
  output logic                  edge_shift,
  output logic [1:0]            edge_rotation,
  output logic                  edge_q_column,
  output logic                  edge_p_column,
  output logic                  edge_q_from_g,
  output logic                  edge_p_from_g,
  output logic [ROWS/2:0][1:0]  edge_p_bank,      // banks of P lanes p div 2 onwards
  output logic                  edge_p_odd,       // first P row is odd
  output logic [ROWS-1:0]       edge_p_zero,      // row lies past the operand tile

  // ARRAY CONTROL
  output logic                  product_enable,
  output logic                  accumulate_enable,
  output logic                  accumulate_load,

  // SHADOW HANDOFF
  input  logic                  shadow_empty,
  output logic                  shadow_copy,
  output logic                  array_hold,

  // STATUS FOR ASSERTIONS
  output logic                  status_idle,
  output logic                  status_first_strip_at_edge,
  output logic                  status_last_k_step,
  output logic                  status_result_waiting
);

  localparam int W = 0;
  localparam int A = 1;
  localparam int G = 2;

  // P LANES
  // Lane L of a P strip holds rows 2L and 2L + 1, so a command reads the lanes that rows p to p + ROWS - 1
  // fall in. Rows past 7 have no lane and read nothing.
  function automatic logic [3:0] p_lanes(input logic [2:0] first_row);
    for (int lane = 0; lane < 4; lane++) begin
      p_lanes[lane] = (2 * lane + 1 >= int'(first_row)) && (2 * lane <= int'(first_row) + ROWS - 1);
    end
  endfunction

  // PHASE
  logic phase_odd;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_odd <= 1'b0;
    end else begin
      phase_odd <= !phase_odd;
    end
  end

  // HOLD AND FILL GRANT
  logic fill_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      array_hold <= 1'b1;
    end else begin
      array_hold <= !drain_ready;
    end
  end

  // Revision A0 gives fills the odd cycles only.
  assign fill_slot = phase_odd;
  assign fill_write = fill_slot & fill_head_valid;

  // READ GRANT
  // A first read waits for empty shadow registers and for every result older than its predecessor's to be
  // copied. The predecessor is then copied by the cycle of this command's first load, so no result is lost.
  logic       exec_valid;
  logic       exec_started;
  logic [1:0] exec_fills_ahead;
  logic [1:0] uncopied_count;
  logic       first_read_ready;
  logic       read_issue;
  logic       last_strip;

  assign first_read_ready = shadow_empty & (uncopied_count < 2'd2) & (exec_fills_ahead == 2'd0);
  assign read_issue = !phase_odd & !array_hold & exec_valid & (exec_started | first_read_ready);
  assign command_taken = command_valid & (!exec_valid | (read_issue & last_strip));

  // EXECUTING COMMAND
  logic [7:0]      strips_left;
  logic [1:0]      strip_index;
  logic [2:0]      p_row;
  logic [3:0]      p_bank_read;               // banks that hold a P lane of the current strip
  logic            q_column;
  logic            p_column;
  logic            q_from_g;
  logic            p_from_g;
  logic [2:0][5:0] buffer_base;               // operand tile base, word address bits 7:2
  logic [2:0]      buffer_read;
  logic [2:0]      buffer_column;
  logic [2:0]      buffer_partial;            // P buffer, reads the banks in p_bank_read only

  assign last_strip = strips_left == 8'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exec_valid <= 1'b0;
      exec_started <= 1'b0;
    end else if (command_taken) begin
      exec_valid <= 1'b1;
      exec_started <= 1'b0;
    end else if (read_issue) begin
      exec_valid <= !last_strip;
      exec_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (command_taken) begin
      exec_fills_ahead <= command_fills_ahead;
    end else if (fill_write && exec_fills_ahead != 2'd0) begin
      exec_fills_ahead <= exec_fills_ahead - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (command_taken) begin
      strips_left <= command_k_strips;
      strip_index <= 2'd0;
      p_row <= command_p_row;
      p_bank_read <= p_lanes(command_p_row);
      q_column <= command_op == 2'd2;
      p_column <= command_op != 2'd1;
      q_from_g <= command_op == 2'd1;
      p_from_g <= command_op == 2'd2;
      buffer_base[W] <= command_p_base;
      buffer_base[A] <= command_q_base;
      buffer_base[G] <= (command_op == 2'd2) ? command_p_base : command_q_base;
      buffer_read[W] <= command_op != 2'd2;
      buffer_read[A] <= command_op != 2'd1;
      buffer_read[G] <= command_op != 2'd0;
      buffer_column[W] <= command_op == 2'd0;
      buffer_column[A] <= command_op == 2'd2;
      buffer_column[G] <= command_op == 2'd2;
      buffer_partial[W] <= 1'b1;
      buffer_partial[A] <= 1'b0;
      buffer_partial[G] <= command_op == 2'd2;
    end else if (read_issue) begin
      strips_left <= strips_left - 8'd1;
      strip_index <= strip_index + 2'd1;

      // Lane L of strip s sits in bank L + s, so the P bank mask turns with the strip.
      p_bank_read <= {p_bank_read[2:0], p_bank_read[3]};

      if (strip_index == 2'd3) begin
        for (int buffer = 0; buffer < 3; buffer++) begin
          buffer_base[buffer] <= buffer_base[buffer] + 6'd1;
        end
      end
    end
  end

  // BANK ADDRESSES
  // Addresses come straight from registers and the grant, with no adder on the way to the macros.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic [1:0] lane;                         // strip lane that this bank holds

    assign lane = 2'(bank) - strip_index;

    for (genvar buffer = 0; buffer < 3; buffer++) begin : gen_buffer
      localparam int INDEX = 4 * buffer + bank;

      logic read_bank;

      assign read_bank = read_issue & buffer_read[buffer] & (!buffer_partial[buffer] | p_bank_read[bank]);
      assign bank_write[INDEX] = fill_write & fill_head_buffer[buffer];
      assign bank_enable[INDEX] = read_bank | bank_write[INDEX];
      assign bank_address[INDEX] = fill_slot ? fill_head_address : {buffer_base[buffer], buffer_column[buffer] ? lane : strip_index};
    end
  end

  // READ PIPELINE
  logic stage1_first;
  logic stage1_last;
  logic stage2_valid;
  logic stage2_first;
  logic stage2_last;
  logic stage3_valid;
  logic stage3_first;
  logic stage3_last;
  logic stage4_valid;
  logic stage4_last;
  logic result_waiting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      edge_load <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      accumulate_load <= 1'b0;
    end else begin
      edge_load <= read_issue;
      stage2_valid <= edge_load;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      accumulate_load <= stage2_valid & stage2_first;
    end
  end

  always_ff @(posedge clk) begin
    edge_rotation <= strip_index;
    edge_q_column <= q_column;
    edge_p_column <= p_column;
    edge_q_from_g <= q_from_g;
    edge_p_from_g <= p_from_g;
    stage1_first <= !exec_started;
    stage1_last <= last_strip;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
    stage4_last <= stage3_last;
  end

  // P LANE SELECT
  // Output rows p to p + ROWS - 1 lie in lanes p div 2 onwards. Their banks are found here, a cycle ahead,
  // so the edge registers select with flop outputs only.
  always_ff @(posedge clk) begin
    edge_p_odd <= p_row[0];
    for (int lane = 0; lane <= ROWS / 2; lane++) begin
      edge_p_bank[lane] <= strip_index + p_row[2:1] + 2'(lane);
    end
    for (int row = 0; row < ROWS; row++) begin
      edge_p_zero[row] <= 4'(p_row) + 4'(row) > 4'd7;
    end
  end

  assign edge_shift = stage2_valid;
  assign product_enable = stage2_valid | stage3_valid;
  assign accumulate_enable = stage3_valid | stage4_valid;

  // RESULT HANDOFF
  assign shadow_copy = result_waiting & shadow_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_waiting <= 1'b0;
      uncopied_count <= 2'd0;
    end else begin
      result_waiting <= (stage4_valid & stage4_last) | (result_waiting & !shadow_copy);
      uncopied_count <= uncopied_count + 2'(read_issue & !exec_started) - 2'(shadow_copy);
    end
  end

  assign status_idle = !exec_valid & (uncopied_count == 2'd0);
  assign status_first_strip_at_edge = (stage2_valid & stage2_first) | (stage3_valid & stage3_first);
  assign status_last_k_step = stage3_valid & stage3_last;
  assign status_result_waiting = result_waiting;

  // ASSERTIONS
  result_not_overwritten: assert property (@(posedge clk) disable iff (!reset_n)
    !(stage4_valid && stage4_last && result_waiting && !shadow_copy));

  load_after_copy: assert property (@(posedge clk) disable iff (!reset_n)
    !(accumulate_load && result_waiting && !shadow_copy));

  read_fill_exclusive: assert property (@(posedge clk) disable iff (!reset_n)
    !(read_issue && fill_write));

endmodule
