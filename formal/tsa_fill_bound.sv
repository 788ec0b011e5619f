// The tile's fill queue and sequencer behind the top's fill port register, in a free environment.
module tsa_fill_bound #(
  parameter int ROWS = 3,
  parameter int QUEUE_LIMIT = 3     // strips that the queue may hold
) (
  input  logic         clk,
  input  logic         rst_n,

  // top fill port
  input  logic         launch,
  input  logic [1:0]   fill_buffer,
  input  logic [7:0]   fill_addr,
  input  logic [127:0] fill_data,

  // sequencer inputs other than the fill head
  input  logic         drain_ready,
  input  logic         command_valid,
  input  logic [1:0]   command_op,
  input  logic [5:0]   command_p_base,
  input  logic [5:0]   command_q_base,
  input  logic [2:0]   command_p_row,
  input  logic [7:0]   command_k_strips,
  input  logic [2:0]   command_fills_ahead,
  input  logic         shadow_empty
);

  // RESET
  // A search from the initial state starts with a reset cycle. rst_n stands
  // for the tile's registered reset and is free after that, so a tile reset
  // in mid-traffic is covered too.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      reset_first: assume (!rst_n);
    end
  end

  // TOP FILL PORT
  // The top launches a strip only in a cycle in which it sees fill_ready high
  // at its pin, and the strip reaches the tile from its port register in the
  // next cycle. This is the only assumption. The port register has no reset
  // here, so strips launched before a tile reset still arrive.
  logic fill_valid;
  logic fill_ready;

  always_comb begin
    launch_on_ready: assume (!launch || fill_ready);
  end

  always_ff @(posedge clk) begin
    fill_valid <= launch;
  end

  // FILL QUEUE
  // The held-strip count that goes to the command queue is left open, so the
  // harness does not depend on its width.
  logic             fill_write;
  logic             head_valid;
  logic [2:0]       head_buffer;
  logic [7:0]       head_address;
  logic [3:0][31:0] head_bank_data;

  tsa_tile_fill_queue u_queue (
    .clk                (clk),
    .reset_n            (rst_n),
    .scan_en            (1'b0),
    .fill_valid         (fill_valid),
    .fill_buffer        (fill_buffer),
    .fill_addr          (fill_addr),
    .fill_data          (fill_data),
    .fill_ready         (fill_ready),
    .head_write         (fill_write),
    .head_valid         (head_valid),
    .head_buffer        (head_buffer),
    .head_address       (head_address),
    .head_bank_data     (head_bank_data)
  );

  // SEQUENCER
  // The whole sequencer gives the fill grant. Its command and shadow inputs
  // are free, which covers every command stream and drain.
  logic                 command_taken;
  logic [11:0]          bank_enable;
  logic [11:0]          bank_write;
  logic [11:0][7:0]     bank_address;
  logic                 edge_load;
  logic                 edge_shift;
  logic [1:0]           edge_rotation;
  logic                 edge_q_column;
  logic                 edge_p_column;
  logic                 edge_q_from_g;
  logic                 edge_p_from_g;
  logic [ROWS/2:0][1:0] edge_p_bank;
  logic                 edge_p_odd;
  logic [ROWS-1:0]      edge_p_zero;
  logic                 product_enable;
  logic                 accumulate_enable;
  logic                 accumulate_load;
  logic                 shadow_copy;
  logic                 array_hold;
  logic                 status_idle;
  logic                 status_first_strip_at_edge;
  logic                 status_last_k_step;
  logic                 status_result_waiting;

  tsa_tile_sequencer #(
    .ROWS (ROWS)
  ) u_sequencer (
    .clk                        (clk),
    .reset_n                    (rst_n),
    .drain_ready                (drain_ready),
    .command_valid              (command_valid),
    .command_op                 (command_op),
    .command_p_base             (command_p_base),
    .command_q_base             (command_q_base),
    .command_p_row              (command_p_row),
    .command_k_strips           (command_k_strips),
    .command_fills_ahead        (command_fills_ahead),
    .command_taken              (command_taken),
    .fill_head_valid            (head_valid),
    .fill_head_buffer           (head_buffer),
    .fill_head_address          (head_address),
    .fill_write                 (fill_write),
    .bank_enable                (bank_enable),
    .bank_write                 (bank_write),
    .bank_address               (bank_address),
    .edge_load                  (edge_load),
    .edge_shift                 (edge_shift),
    .edge_rotation              (edge_rotation),
    .edge_q_column              (edge_q_column),
    .edge_p_column              (edge_p_column),
    .edge_q_from_g              (edge_q_from_g),
    .edge_p_from_g              (edge_p_from_g),
    .edge_p_bank                (edge_p_bank),
    .edge_p_odd                 (edge_p_odd),
    .edge_p_zero                (edge_p_zero),
    .product_enable             (product_enable),
    .accumulate_enable          (accumulate_enable),
    .accumulate_load            (accumulate_load),
    .shadow_empty               (shadow_empty),
    .shadow_copy                (shadow_copy),
    .array_hold                 (array_hold),
    .status_idle                (status_idle),
    .status_first_strip_at_edge (status_first_strip_at_edge),
    .status_last_k_step         (status_last_k_step),
    .status_result_waiting      (status_result_waiting)
  );

  // STRIP ACCOUNT
  // Strips that have reached the tile's pins out of reset and are not yet
  // written. A strip lost at the input register, or over a full queue, makes
  // the account differ from the strips that the fill queue holds.
  logic [2:0] strips_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strips_owed <= 3'd0;
    end else begin
      strips_owed <= strips_owed + 3'(fill_valid) - 3'(fill_write);
    end
  end

  // BOUND
  // The limit is read from the account, since a queue count as wide as the
  // queue could not show a fourth strip.
  always_comb begin
    if (rst_n) begin
      queue_limit: assert (strips_owed - 3'(u_queue.input_valid) <= 3'(QUEUE_LIMIT));

      no_strip_lost: assert (strips_owed == 3'(u_queue.queue_count) + 3'(u_queue.input_valid));

      write_from_queue: assert (!fill_write || u_queue.queue_count != '0);
    end
  end

endmodule
