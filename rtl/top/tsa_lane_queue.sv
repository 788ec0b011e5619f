// Beat queue of one result lane, written straight from the drain pins.
module tsa_lane_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // drain beats from the tile
  input  logic        drain_valid,
  input  logic [63:0] drain_data,
  input  logic        drain_last,

  // queue head
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_last,

  // the queue can take every beat that the tile may still launch
  output logic        room
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // SLOTS
  // A beat lands in the slot at the write pointer, so no slot has an input
  // mux. The head is read ahead of the split-K adders through an AND-OR of
  // the slots, picked by a one-hot read pointer, so that no pointer bit
  // fans out to every bit of both mux levels.
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [DEPTH-1:0]         read_slot;
  logic [COUNT_WIDTH-1:0]   count;
  logic [64:0]              slot_beat [DEPTH];
  logic [64:0]              head_beat;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        slot_clock;
    logic [64:0] stored;

    tsa_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (drain_valid && write_pointer == POINTER_WIDTH'(slot)),
      .test_enable (scan_en),
      .clk_gated   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= {drain_last, drain_data};
    end

    assign slot_beat[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_slot <= DEPTH'(1);
      count <= '0;
    end else begin
      if (drain_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count <= count + COUNT_WIDTH'(drain_valid) - COUNT_WIDTH'(pop);
    end
  end

  always_comb begin
    head_beat = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_beat |= {65{read_slot[slot]}} & slot_beat[slot];
    end
  end

  assign head_valid = count != '0;
  assign head_data = head_beat[63:0];
  assign head_last = head_beat[64];

  // FREE SLOTS
  // drain_ready is registered here and again in the tile, so three beats
  // already launched and one more allowed by this cycle's ready must fit.
  assign room = count <= COUNT_WIDTH'(DEPTH - 4) + COUNT_WIDTH'(pop);

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !drain_valid || count != COUNT_WIDTH'(DEPTH) || pop);
  assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) read_slot != '0 && (read_slot & (read_slot - 1'b1)) == '0);

endmodule
