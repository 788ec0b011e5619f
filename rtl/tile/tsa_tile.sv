// Hardened Mackenzie-TSA tile: operand buffers, MAC array and drain.
module tsa_tile #(
  parameter int ROWS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         seq_valid,
  output logic         seq_ready,
  input  logic [1:0]   seq_op,
  input  logic [7:0]   seq_p_addr,
  input  logic [2:0]   seq_p_row,
  input  logic [7:0]   seq_q_addr,
  input  logic [7:0]   seq_k_strips,
  input  logic         seq_wait,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [1:0]   fill_buffer,
  input  logic [7:0]   fill_addr,
  input  logic [127:0] fill_data,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [63:0]  drain_data,
  output logic         drain_last
);

  // Chains are stitched after synthesis.
  assign scan_out = 4'b0000;

  // RESET REGISTER
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // COMMAND QUEUE
  logic       command_valid;
  logic       command_taken;
  logic [1:0] command_op;
  logic [5:0] command_p_base;
  logic [5:0] command_q_base;
  logic [2:0] command_p_row;
  logic [7:0] command_k_strips;
  logic [1:0] command_fills_ahead;
  logic [1:0] fill_strips_pending;
  logic       fill_write;

  tsa_tile_command_queue u_command_queue (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .seq_valid               (seq_valid),
    .seq_op                  (seq_op),
    .seq_p_addr              (seq_p_addr),
    .seq_p_row               (seq_p_row),
    .seq_q_addr              (seq_q_addr),
    .seq_k_strips            (seq_k_strips),
    .seq_wait                (seq_wait),
    .seq_ready               (seq_ready),
    .fill_strips_pending     (fill_strips_pending),
    .fill_write              (fill_write),
    .head_taken              (command_taken),
    .head_valid              (command_valid),
    .head_op                 (command_op),
    .head_p_base             (command_p_base),
    .head_q_base             (command_q_base),
    .head_p_row              (command_p_row),
    .head_k_strips           (command_k_strips),
    .head_fills_ahead        (command_fills_ahead)
  );

  // FILL QUEUE
  logic             fill_head_valid;
  logic [2:0]       fill_head_buffer;
  logic [7:0]       fill_head_address;
  logic [3:0][31:0] fill_bank_data;

  tsa_tile_fill_queue u_fill_queue (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .fill_valid         (fill_valid),
    .fill_buffer        (fill_buffer),
    .fill_addr          (fill_addr),
    .fill_data          (fill_data),
    .fill_ready         (fill_ready),
    .head_write         (fill_write),
    .head_valid         (fill_head_valid),
    .head_buffer        (fill_head_buffer),
    .head_address       (fill_head_address),
    .head_bank_data     (fill_bank_data),
    .strips_pending     (fill_strips_pending)
  );

  // SEQUENCER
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
  logic                 shadow_empty;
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
    .reset_n                    (reset_n),
    .drain_ready                (drain_ready),
    .command_valid              (command_valid),
    .command_op                 (command_op),
    .command_p_base             (command_p_base),
    .command_q_base             (command_q_base),
    .command_p_row              (command_p_row),
    .command_k_strips           (command_k_strips),
    .command_fills_ahead        (command_fills_ahead),
    .command_taken              (command_taken),
    .fill_head_valid            (fill_head_valid),
    .fill_head_buffer           (fill_head_buffer),
    .fill_head_address          (fill_head_address),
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

  // OPERAND BANKS
  logic [11:0][31:0] bank_read_data;

  tsa_sram_256x32 u_w_bank0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (fill_bank_data[0]),
    .read_data    (bank_read_data[0])
  );

  tsa_sram_256x32 u_w_bank1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (fill_bank_data[1]),
    .read_data    (bank_read_data[1])
  );

  tsa_sram_256x32 u_w_bank2 (
    .clk          (clk),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (fill_bank_data[2]),
    .read_data    (bank_read_data[2])
  );

  tsa_sram_256x32 u_w_bank3 (
    .clk          (clk),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (fill_bank_data[3]),
    .read_data    (bank_read_data[3])
  );

  tsa_sram_256x32 u_a_bank0 (
    .clk          (clk),
    .chip_enable  (bank_enable[4]),
    .write_enable (bank_write[4]),
    .address      (bank_address[4]),
    .write_data   (fill_bank_data[0]),
    .read_data    (bank_read_data[4])
  );

  tsa_sram_256x32 u_a_bank1 (
    .clk          (clk),
    .chip_enable  (bank_enable[5]),
    .write_enable (bank_write[5]),
    .address      (bank_address[5]),
    .write_data   (fill_bank_data[1]),
    .read_data    (bank_read_data[5])
  );

  tsa_sram_256x32 u_a_bank2 (
    .clk          (clk),
    .chip_enable  (bank_enable[6]),
    .write_enable (bank_write[6]),
    .address      (bank_address[6]),
    .write_data   (fill_bank_data[2]),
    .read_data    (bank_read_data[6])
  );

  tsa_sram_256x32 u_a_bank3 (
    .clk          (clk),
    .chip_enable  (bank_enable[7]),
    .write_enable (bank_write[7]),
    .address      (bank_address[7]),
    .write_data   (fill_bank_data[3]),
    .read_data    (bank_read_data[7])
  );

  tsa_sram_256x32 u_g_bank0 (
    .clk          (clk),
    .chip_enable  (bank_enable[8]),
    .write_enable (bank_write[8]),
    .address      (bank_address[8]),
    .write_data   (fill_bank_data[0]),
    .read_data    (bank_read_data[8])
  );

  tsa_sram_256x32 u_g_bank1 (
    .clk          (clk),
    .chip_enable  (bank_enable[9]),
    .write_enable (bank_write[9]),
    .address      (bank_address[9]),
    .write_data   (fill_bank_data[1]),
    .read_data    (bank_read_data[9])
  );

  tsa_sram_256x32 u_g_bank2 (
    .clk          (clk),
    .chip_enable  (bank_enable[10]),
    .write_enable (bank_write[10]),
    .address      (bank_address[10]),
    .write_data   (fill_bank_data[2]),
    .read_data    (bank_read_data[10])
  );

  tsa_sram_256x32 u_g_bank3 (
    .clk          (clk),
    .chip_enable  (bank_enable[11]),
    .write_enable (bank_write[11]),
    .address      (bank_address[11]),
    .write_data   (fill_bank_data[3]),
    .read_data    (bank_read_data[11])
  );

  // OPERAND SELECT
  logic [3:0][31:0]      q_edge;
  logic [ROWS-1:0][15:0] p_edge;

  tsa_tile_operand_select #(
    .ROWS (ROWS)
  ) u_operand_select (
    .clk            (clk),
    .scan_en        (scan_en),
    .bank_read_data (bank_read_data),
    .edge_load      (edge_load),
    .edge_shift     (edge_shift),
    .edge_rotation  (edge_rotation),
    .edge_q_column  (edge_q_column),
    .edge_p_column  (edge_p_column),
    .edge_q_from_g  (edge_q_from_g),
    .edge_p_from_g  (edge_p_from_g),
    .edge_p_bank    (edge_p_bank),
    .edge_p_odd     (edge_p_odd),
    .edge_p_zero    (edge_p_zero),
    .q_edge         (q_edge),
    .p_edge         (p_edge)
  );

  // MAC ARRAY
  logic [ROWS*8-1:0][31:0] accumulator;

  tsa_tile_mac_array #(
    .ROWS (ROWS)
  ) u_mac_array (
    .clk               (clk),
    .scan_en           (scan_en),
    .q_edge            (q_edge),
    .p_edge            (p_edge),
    .product_enable    (product_enable),
    .accumulate_enable (accumulate_enable),
    .accumulate_load   (accumulate_load),
    .accumulator       (accumulator)
  );

  // DRAIN
  tsa_tile_drain #(
    .ROWS (ROWS)
  ) u_drain (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .shadow_copy  (shadow_copy),
    .array_hold   (array_hold),
    .accumulator  (accumulator),
    .shadow_empty (shadow_empty),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .drain_last   (drain_last)
  );

  // ASSERTIONS
  // An idle, unheld tile has the first strip of a new command in the edge registers five cycles after seq_valid.
  logic tile_idle;

  assign tile_idle = !command_valid & status_idle & shadow_empty;

  first_strip_in_time: assert property (@(posedge clk) disable iff (!reset_n)
    status_first_strip_at_edge || $past(array_hold, 2) || $past(array_hold, 3)
      || !$past(seq_valid && tile_idle && !(seq_wait && (fill_strips_pending != 2'd0 || fill_valid)), 5));

  // Output latency is tracked for results that find the shadow free while drain_ready stays high. These
  // registers feed only the assertion, so synthesis removes them.
  logic       latency_tracked;
  logic [4:0] latency_cycles;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      latency_tracked <= 1'b0;
      latency_cycles <= 5'd0;
    end else if (status_last_k_step && shadow_empty && !status_result_waiting && !array_hold) begin
      latency_tracked <= 1'b1;
      latency_cycles <= 5'd1;
    end else if (latency_tracked) begin
      latency_tracked <= !array_hold && !drain_last;
      latency_cycles <= latency_cycles + 5'd1;
    end
  end

  drain_within_bound: assert property (@(posedge clk) disable iff (!reset_n)
    !(latency_tracked && latency_cycles > 5'd24));

endmodule
