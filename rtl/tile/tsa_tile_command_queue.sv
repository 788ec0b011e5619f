// Command input register and two-entry command queue of one tile.
module tsa_tile_command_queue (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       seq_valid,
  input  logic [1:0] seq_op,
  input  logic [7:0] seq_p_addr,          // multiple of 4
  input  logic [2:0] seq_p_row,
  input  logic [7:0] seq_q_addr,
  input  logic [7:0] seq_k_strips,
  input  logic       seq_wait,
  output logic       seq_ready,
  input  logic [1:0] fill_strips_pending,  // held after this cycle's fill write
  input  logic       fill_write,
  input  logic       head_taken,
  output logic       head_valid,
  output logic [1:0] head_op,
  output logic [5:0] head_p_base,
  output logic [5:0] head_q_base,
  output logic [2:0] head_p_row,
  output logic [7:0] head_k_strips,
  output logic [1:0] head_fills_ahead      // strips still to write before the first read
);

  localparam int COMMAND_BITS = 25;

  function automatic logic [1:0] count_down(input logic [1:0] count, input logic written);
    count_down = (written && count != 2'd0) ? count - 2'd1 : count;
  endfunction

  // INPUT REGISTER
  logic       input_valid;
  logic       input_fresh;                  // first cycle in the input register
  logic       input_taken;
  logic [1:0] input_op;
  logic [5:0] input_p_base;
  logic [2:0] input_p_row;
  logic [5:0] input_q_base;
  logic [7:0] input_k_strips;
  logic       input_wait;

  always_ff @(posedge clk) begin
    if (seq_valid) begin
      input_op <= seq_op;
      input_p_base <= seq_p_addr[7:2];
      input_p_row <= seq_p_row;
      input_q_base <= seq_q_addr[7:2];
      input_k_strips <= seq_k_strips;
      input_wait <= seq_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_fresh <= 1'b0;
    end else begin
      input_valid <= seq_valid | (input_valid & !input_taken);
      input_fresh <= seq_valid;
    end
  end

  logic [COMMAND_BITS-1:0] input_command;

  assign input_command = {input_op, input_p_base, input_q_base, input_p_row, input_k_strips};

  // FILL WAIT COUNT
  // In its first cycle here a waiting command counts every strip in the fill input register and queue. That
  // includes a strip that reached the pins in the same cycle as the command. Each count already leaves out
  // this cycle's fill write, so it never exceeds three.
  logic [1:0] input_fills_ahead;
  logic [1:0] input_fills_held;

  assign input_fills_ahead = input_fresh ? (input_wait ? fill_strips_pending : 2'd0) : count_down(input_fills_held, fill_write);

  always_ff @(posedge clk) begin
    input_fills_held <= input_fills_ahead;
  end

  // QUEUE
  logic [1:0]                   queue_count;
  logic                         queue_empty;
  logic                         write_pointer;
  logic                         read_pointer;
  logic                         input_bypass;
  logic                         input_to_queue;
  logic                         queue_pop;
  logic [1:0][COMMAND_BITS-1:0] entry_command;
  logic [1:0][1:0]              entry_fills_ahead;
  logic [1:0][1:0]              entry_fills_left;

  assign queue_empty = queue_count == 2'd0;
  assign input_bypass = queue_empty & head_taken;
  assign input_to_queue = input_valid & !input_bypass & (queue_count != 2'd2 | head_taken);
  assign input_taken = input_bypass | input_to_queue;
  assign queue_pop = !queue_empty & head_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (input_to_queue) begin
        write_pointer <= !write_pointer;
      end
      if (queue_pop) begin
        read_pointer <= !read_pointer;
      end
      queue_count <= queue_count + 2'(input_to_queue) - 2'(queue_pop);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : gen_fills_left
    assign entry_fills_left[entry] = count_down(entry_fills_ahead[entry], fill_write);
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (input_to_queue && write_pointer == 1'(entry)) begin
        entry_command[entry] <= input_command;
        entry_fills_ahead[entry] <= input_fills_ahead;
      end else begin
        entry_fills_ahead[entry] <= entry_fills_left[entry];
      end
    end
  end

  // HEAD
  logic [COMMAND_BITS-1:0] head_command;

  assign head_valid = input_valid | !queue_empty;
  assign head_command = queue_empty ? input_command : entry_command[read_pointer];
  assign head_fills_ahead = queue_empty ? input_fills_ahead : entry_fills_left[read_pointer];
  assign {head_op, head_p_base, head_q_base, head_p_row, head_k_strips} = head_command;

  // READY WATERMARK
  // Three commands can still arrive after the state is sampled, so ready needs every slot free.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seq_ready <= 1'b0;
    end else begin
      seq_ready <= !input_valid & queue_empty;
    end
  end

  // ASSERTIONS
  command_input_overflow: assert property (@(posedge clk) disable iff (!reset_n)
    !(seq_valid && input_valid && !input_taken));

  command_taken_from_empty: assert property (@(posedge clk) disable iff (!reset_n)
    !(head_taken && !head_valid));

  command_queue_bound: assert property (@(posedge clk) disable iff (!reset_n)
    queue_count != 2'd3);

endmodule
