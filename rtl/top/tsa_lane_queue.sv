// Beat queue of one result lane, written straight from the drain pins.
module tsa_lane_queue #(
  parameter int DEPTH = 7    // the head register and DEPTH - 1 slots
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

  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(SLOTS);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [COUNT_WIDTH-1:0] count;
  logic                   head_from_drain;
  logic                   head_from_slot;

  // A beat goes straight to the head when the queue is empty or its one beat
  // leaves, and otherwise to the slots.
  assign head_from_drain = drain_valid && (count == '0 || (count == COUNT_WIDTH'(1) && pop));
  assign head_from_slot = pop && count > COUNT_WIDTH'(1);

  // SLOTS
  // Every beat is written into the slot at the write pointer, which is always
  // free, and the pointer moves on only for a beat that stays there. The slot
  // gates then never wait for the pop. The oldest slot is read through an
  // AND-OR picked by a one-hot read pointer.
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [SLOTS-1:0]         read_slot;
  logic [64:0]              slot_beat [SLOTS];
  logic [64:0]              oldest_beat;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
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

  always_comb begin
    oldest_beat = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      oldest_beat |= {65{read_slot[slot]}} & slot_beat[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_slot <= SLOTS'(1);
      count <= '0;
    end else begin
      if (drain_valid && !head_from_drain) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(SLOTS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_from_slot) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      count <= count + COUNT_WIDTH'(drain_valid) - COUNT_WIDTH'(pop);
    end
  end

  // HEAD
  // The head is a register of its own, so that the split-K adders and the
  // requantizers start at a flop. With more than one beat queued it can only
  // take the oldest slot, so the count selects its input and the pop only
  // enables it.
  logic        head_clock;
  logic [64:0] head_beat;

  tsa_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_drain || head_from_slot),
    .test_enable (scan_en),
    .clk_gated   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_beat <= (count > COUNT_WIDTH'(1)) ? oldest_beat : {drain_last, drain_data};
  end

  assign head_valid = count != '0;
  assign head_data = head_beat[63:0];
  assign head_last = head_beat[64];

  // FREE SLOTS
  // drain_ready is registered here and again in the tile, so three beats
  // already launched and one more allowed by this cycle's ready must fit.
  // Slots beyond those four let a lane run ahead of the others at a split-K
  // row without holding its tile, since a hold outlasts the head start that
  // it removes.
  assign room = count <= COUNT_WIDTH'(DEPTH - 4) + COUNT_WIDTH'(pop);

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !drain_valid || count != COUNT_WIDTH'(DEPTH) || pop);
  assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) read_slot != '0 && (read_slot & (read_slot - 1'b1)) == '0);

endmodule
