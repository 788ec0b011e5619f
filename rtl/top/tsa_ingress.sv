// FILL queue, ingress beat counting and FILL completion.
module tsa_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FILL push from the input stage
  input  logic        fill_push,
  input  logic [30:0] fill_fields,      // command bits 32:2
  output logic        fill_room,

  // ingress handshake
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // beat store of the fill router
  input  logic        room_for_beat,
  input  logic        room_for_two,
  output logic        beat_take,       // s_axis_tvalid, late, and tready
  output logic [3:0]  beat_targets,    // tiles of the next beat, early
  output logic [7:0]  beat_address,
  output logic [1:0]  beat_buffer,
  output logic        beat_last,       // last beat of the FILL for its tile
  input  logic [3:0]  strip_done,      // last strip of a FILL handed to the tile

  // FILLs to each tile not yet fully handed, three bits per tile
  output logic [11:0] fill_outstanding,

  // completion
  output logic        retire_valid,
  output logic [7:0]  retire_tag,
  output logic        retire_framing
);

  localparam int DEPTH = 4;

  // FIELDS OF THE PUSHED COMMAND
  logic [7:0] push_tag;
  logic [3:0] push_mask;
  logic       push_scatter;
  logic [1:0] push_buffer;
  logic [7:0] push_base;
  logic [7:0] push_beats_minus_one;
  logic [3:0] push_participants;

  assign push_tag = fill_fields[7:0];
  assign push_mask = fill_fields[11:8];
  assign push_scatter = fill_fields[12];
  assign push_buffer = fill_fields[14:13];
  assign push_base = fill_fields[22:15];
  assign push_beats_minus_one = fill_fields[30:23];

  // A scatter FILL of fewer beats than mask tiles leaves the upper tiles of
  // its mask without a strip, so they take no part in its completion.
  always_comb begin
    logic [2:0] tiles_below;
    tiles_below = 3'd0;
    for (int tile = 0; tile < 4; tile++) begin
      push_participants[tile] = push_mask[tile]
                              & (!push_scatter | ({5'd0, tiles_below} <= push_beats_minus_one));
      tiles_below = tiles_below + {2'd0, push_mask[tile]};
    end
  end

  // FILL QUEUE
  logic [7:0] queue_tag [DEPTH];
  logic [3:0] queue_mask [DEPTH];
  logic [3:0] queue_participants [DEPTH];
  logic       queue_scatter [DEPTH];
  logic [1:0] queue_buffer [DEPTH];
  logic [7:0] queue_base [DEPTH];
  logic [7:0] queue_beats_minus_one [DEPTH];
  logic       queue_framing [DEPTH];

  logic [2:0] write_pointer;
  logic [2:0] ingress_pointer;
  logic [2:0] retire_pointer;
  logic [2:0] next_pointer;
  logic [2:0] queue_count;

  assign next_pointer = ingress_pointer + 3'd1;
  assign queue_count = write_pointer - retire_pointer;
  assign fill_room = (queue_count < 3'(DEPTH));

  // CURRENT FILL
  logic [1:0] slot;
  logic       active;
  logic       following_valid;
  logic [3:0] mask;
  logic       scatter;
  logic [7:0] base;
  logic [7:0] beats_minus_one;

  assign slot = ingress_pointer[1:0];
  assign active = (ingress_pointer != write_pointer);
  assign following_valid = (next_pointer != write_pointer) & active;
  assign mask = queue_mask[slot];
  assign scatter = queue_scatter[slot];
  assign base = queue_base[slot];
  assign beats_minus_one = queue_beats_minus_one[slot];

  // BEAT POSITION
  logic [7:0] beat_count;      // beats taken by the current FILL
  logic [7:0] address_offset;  // from base to the first strip of the beat
  logic [1:0] turn;            // position of the scatter tile within the mask
  logic       framing_seen;

  logic [2:0] mask_tiles;
  logic       turn_wraps;
  logic [1:0] following_turn;
  logic [3:0] scatter_tile;
  logic [3:0] targets;
  logic [7:0] beats_left;
  logic       beat_is_final;

  assign mask_tiles = {2'd0, mask[0]} + {2'd0, mask[1]} + {2'd0, mask[2]} + {2'd0, mask[3]};
  assign turn_wraps = ({1'b0, turn} == mask_tiles - 3'd1);
  assign following_turn = turn_wraps ? 2'd0 : turn + 2'd1;

  // Tile at a given position among the set bits of the mask
  always_comb begin
    logic [1:0] position;
    position = 2'd0;
    scatter_tile = 4'd0;
    for (int tile = 0; tile < 4; tile++) begin
      scatter_tile[tile] = mask[tile] & (position == turn);
      position = position + {1'b0, mask[tile]};
    end
  end

  assign targets = scatter ? scatter_tile : mask;

  assign beats_left = beats_minus_one - beat_count;
  assign beat_is_final = (beat_count == beats_minus_one);

  // BEAT TO THE ROUTER
  // The router writes s_axis_tdata straight into the strip queues of the
  // targets, so a beat needs no register of its own here.
  logic beat_accept;
  logic ready_q;

  assign s_axis_tready = ready_q & rst_n;
  assign beat_accept = s_axis_tvalid & s_axis_tready;

  assign beat_take = beat_accept;
  assign beat_targets = {4{ready_q}} & targets;
  assign beat_address = base + address_offset;
  assign beat_buffer = queue_buffer[slot];
  assign beat_last = scatter ? ({5'd0, mask_tiles} > beats_left) : beat_is_final;

  // READY
  // Ready promises a free store entry for the next beat. Every beat takes an
  // entry whatever its targets, and the router counts the entries that free
  // in this cycle, so the promise needs no target masks.
  logic ready_if_idle;
  logic ready_if_more;
  logic ready_if_next;

  assign ready_if_idle = active & room_for_beat;
  assign ready_if_more = room_for_two;
  assign ready_if_next = following_valid & room_for_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (beat_accept) begin
      ready_q <= beat_is_final ? ready_if_next : ready_if_more;
    end else begin
      ready_q <= ready_if_idle;
    end
  end

  // BEAT COUNTING
  logic framing_error;

  assign framing_error = s_axis_tlast ^ beat_is_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
      address_offset <= 8'd0;
      turn <= 2'd0;
      framing_seen <= 1'b0;
    end else if (beat_accept) begin
      if (beat_is_final) begin
        beat_count <= 8'd0;
        address_offset <= 8'd0;
        turn <= 2'd0;
        framing_seen <= 1'b0;
      end else begin
        beat_count <= beat_count + 8'd1;
        if (!scatter | turn_wraps) begin
          address_offset <= address_offset + 8'd2;
        end
        turn <= following_turn;
        framing_seen <= framing_seen | framing_error;
      end
    end
  end

  // COMPLETION
  // A FILL completes when each tile that it writes has handed over its last
  // strip. Those ends arrive in FILL order on every tile, so a count per tile
  // is enough.
  logic [2:0] tile_done_count [4];  // unretired FILL ends per tile
  logic [3:0] retire_participants;

  assign retire_participants = queue_participants[retire_pointer[1:0]];
  assign retire_valid = (retire_pointer != write_pointer)
                      & ((~retire_participants | {tile_done_count[3] != 3'd0,
                                                  tile_done_count[2] != 3'd0,
                                                  tile_done_count[1] != 3'd0,
                                                  tile_done_count[0] != 3'd0}) == 4'b1111);
  assign retire_tag = queue_tag[retire_pointer[1:0]];
  assign retire_framing = queue_framing[retire_pointer[1:0]];

  // QUEUE WRITE AND POINTERS
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic       entry_clock;
    logic [7:0] tag;
    logic [3:0] entry_mask;
    logic [3:1] participants;      // tile 0 takes part whenever it is in the mask
    logic       entry_scatter;
    logic [1:0] buffer;
    logic [7:0] entry_base;
    logic [7:0] entry_beats_minus_one;

    tsa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fill_push && write_pointer[1:0] == 2'(index)),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      tag <= push_tag;
      entry_mask <= push_mask;
      participants <= push_participants[3:1];
      entry_scatter <= push_scatter;
      buffer <= push_buffer;
      entry_base <= push_base;
      entry_beats_minus_one <= push_beats_minus_one;
    end

    assign queue_tag[index] = tag;
    assign queue_mask[index] = entry_mask;
    assign queue_participants[index] = {participants, entry_mask[0]};
    assign queue_scatter[index] = entry_scatter;
    assign queue_buffer[index] = buffer;
    assign queue_base[index] = entry_base;
    assign queue_beats_minus_one[index] = entry_beats_minus_one;
  end

  // The framing flag of a slot is cleared on push and set by its last beat
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (!rst_n) begin
        queue_framing[index] <= 1'b0;
      end else if (fill_push && (write_pointer[1:0] == 2'(index))) begin
        queue_framing[index] <= 1'b0;
      end else if (beat_accept && beat_is_final && (slot == 2'(index))) begin
        queue_framing[index] <= framing_seen | framing_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      ingress_pointer <= 3'd0;
      retire_pointer <= 3'd0;
    end else begin
      if (fill_push) begin
        write_pointer <= write_pointer + 3'd1;
      end

      if (beat_accept && beat_is_final) begin
        ingress_pointer <= next_pointer;
      end

      if (retire_valid) begin
        retire_pointer <= retire_pointer + 3'd1;
      end
    end
  end

  // PER-TILE COUNTS
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile_count
    logic [2:0] outstanding;
    logic       retire_consumes;

    assign retire_consumes = retire_valid & retire_participants[tile];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding <= 3'd0;
        tile_done_count[tile] <= 3'd0;
      end else begin
        outstanding <= outstanding + {2'd0, fill_push & push_participants[tile]} - {2'd0, strip_done[tile]};
        tile_done_count[tile] <= tile_done_count[tile] + {2'd0, strip_done[tile]} - {2'd0, retire_consumes};
      end
    end

    assign fill_outstanding[3 * tile +: 3] = outstanding;

    fill_end_unexpected: assert property (@(posedge clk) disable iff (!rst_n)
      !(strip_done[tile] && (outstanding == 3'd0)));
  end

  // ASSERTIONS
  fill_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(fill_push && !fill_room));

  beat_without_fill: assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_accept && !active));

endmodule
