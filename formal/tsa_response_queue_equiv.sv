// Miter of the response queue and an edited copy, with the invariants that close the induction.
module tsa_response_queue_equiv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        matmul_valid,
  input  logic [11:0] matmul_word,
  input  logic        fill_valid,
  input  logic [11:0] fill_word,
  input  logic        malformed_valid,
  input  logic [11:0] malformed_word,
  input  logic        cmd_rsp_ready
);

  logic        gold_valid;
  logic [15:0] gold_data;
  logic        gold_taken;
  logic        gate_valid;
  logic [15:0] gate_data;
  logic        gate_taken;

  tsa_response_queue gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .matmul_valid    (matmul_valid),
    .matmul_word     (matmul_word),
    .fill_valid      (fill_valid),
    .fill_word       (fill_word),
    .malformed_valid (malformed_valid),
    .malformed_word  (malformed_word),
    .cmd_rsp_valid   (gold_valid),
    .cmd_rsp_ready   (cmd_rsp_ready),
    .cmd_rsp_data    (gold_data),
    .response_taken  (gold_taken)
  );

  tsa_response_queue_mutant gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .matmul_valid    (matmul_valid),
    .matmul_word     (matmul_word),
    .fill_valid      (fill_valid),
    .fill_word       (fill_word),
    .malformed_valid (malformed_valid),
    .malformed_word  (malformed_word),
    .cmd_rsp_valid   (gate_valid),
    .cmd_rsp_ready   (cmd_rsp_ready),
    .cmd_rsp_data    (gate_data),
    .response_taken  (gate_taken)
  );

  // OUTPUTS
  // same_transfer follows from the three before it. It is kept apart for the
  // bounded search on a spoiled copy, whose counterexample then ends in a
  // word taken on the port.
  always_comb begin
    same_valid: assert (gate_valid == gold_valid);
    same_data: assert (gate_data == gold_data);
    same_taken: assert (gate_taken == gold_taken);
    same_transfer: assert (!gold_taken || gate_data == gold_data);
  end

  // CONTROL STATE
  always_comb begin
    same_write_pointer: assert (gate.write_pointer == gold.write_pointer);
    same_read_pointer: assert (gate.read_pointer == gold.read_pointer);
    same_count: assert (gate.count == gold.count);
    same_port_valid: assert (gate.valid_q == gold.valid_q);
    same_port_word: assert (gate.word_q == gold.word_q);
    count_bound: assert (gold.count <= 5'd16);
    read_behind_write: assert (gold.read_pointer + gold.count[3:0] == gold.write_pointer);
  end

  // OCCUPIED ENTRIES
  // A free entry may differ between the copies, since neither copy reads it
  // before it is loaded again.
  for (genvar index = 0; index < 16; index++) begin : g_entry
    always_comb begin
      if (!gold.g_entry[index].entry_free) begin
        same_entry: assert (gate.g_entry[index].stored == gold.g_entry[index].stored);
      end
    end
  end

endmodule
