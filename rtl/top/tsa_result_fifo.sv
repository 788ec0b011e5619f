// Result word packing and one circular 256 x 128 result buffer.
module tsa_result_fifo #(
  parameter int ROWS = 3,          // 3 or 4
  parameter int TILE_LIMIT = 15    // lane held above this many output tiles
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beats from the lane
  input  logic         beat_valid,
  input  logic [3:0]   beat_index,
  input  logic         beat_requant,
  input  logic [63:0]  beat_values,
  output logic         room,
  output logic         output_written,   // last word of an output tile stored

  // egress
  output logic         read_request,     // first word held, port free
  output logic         read_last,        // the requested beat closes its tile
  input  logic         read_grant,       // read the second word now
  output logic [127:0] read_word,        // second word, the cycle after the grant
  output logic [127:0] held_word         // first word
);

  localparam int TILE_DEPTH = 2 ** $clog2(TILE_LIMIT + 1);
  localparam logic [3:0] LAST_BEAT = 4'(4 * ROWS - 1);

  // WORD PACKING
  // A plain output packs two drain beats per word. A requantized output packs
  // eight beats of two INT8 values per word, at byte 2m of the output, and its
  // last beat clears the slots above it, so the beat is padded with zeros.
  logic [7:0]       slot_enable;
  logic [7:0][15:0] slot_data;
  logic [7:0][15:0] packed_word;
  logic             last_beat;
  logic             word_complete;

  assign last_beat = beat_index == LAST_BEAT;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (beat_requant) begin
        slot_enable[slot] = beat_valid
                            && (beat_index[2:0] == 3'(slot) || (last_beat && slot > int'(LAST_BEAT[2:0])));
        slot_data[slot] = (beat_index[2:0] == 3'(slot)) ? {beat_values[39:32], beat_values[7:0]} : 16'd0;
      end else begin
        slot_enable[slot] = beat_valid && beat_index[0] == slot[2];
        slot_data[slot] = beat_values[16 * (slot % 4) +: 16];
      end
    end
  end

  // The slots hold the word inverted, so that the kit's flops, which have
  // only an inverted output, drive the macro's data pins without inverters.
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_clock;
    logic [15:0] stored_inverted;

    tsa_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable[slot]),
      .test_enable (scan_en),
      .clk_gated   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored_inverted <= ~slot_data[slot];
    end

    assign packed_word[slot] = ~stored_inverted;
  end

  assign word_complete = beat_valid && (beat_requant ? beat_index[2:0] == 3'd7 || last_beat : beat_index[0]);

  // WRITE REQUEST
  logic write_now;
  logic write_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_now <= 1'b0;
      write_last <= 1'b0;
      output_written <= 1'b0;
    end else begin
      write_now <= word_complete;
      write_last <= beat_valid && last_beat;
      output_written <= write_now && write_last;
    end
  end

  // OUTPUT KINDS
  // One entry per output tile, pushed with its first beat and popped with its
  // last egress read: 1 for a requantized tile of one beat, 0 for ROWS beats.
  logic                            kind_pop;
  logic                            kind_valid;
  logic                            kind_requant;
  logic [$clog2(TILE_DEPTH+1)-1:0] tile_count;

  tsa_small_fifo #(
    .WIDTH (1),
    .DEPTH (TILE_DEPTH)
  ) u_kinds (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (beat_valid && beat_index == 4'd0),
    .push_data  (beat_requant),
    .pop        (kind_pop),
    .head_valid (kind_valid),
    .head_data  (kind_requant),
    .count      (tile_count)
  );

  // POINTERS
  // Writes always take the port. A beat is read as two words: the first when
  // the port is free and the holding register empty, the second when the
  // egress grants it.
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] stored_words;
  logic       first_read;
  logic       read_now;
  logic       first_pending;
  logic       first_arriving;
  logic [1:0] beat_count;

  assign first_read = !first_pending && stored_words[8:1] != 8'd0 && !write_now;
  assign read_now = first_read || read_grant;
  assign read_request = first_pending && !write_now;
  assign read_last = kind_requant || beat_count == 2'(ROWS - 1);
  assign kind_pop = read_grant && read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored_words <= 9'd0;
      first_pending <= 1'b0;
      first_arriving <= 1'b0;
      beat_count <= 2'd0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
      stored_words <= stored_words + 9'(write_now) - 9'(read_now);
      first_pending <= first_read || (first_pending && !read_grant);
      first_arriving <= first_read;
      if (read_grant) begin
        beat_count <= read_last ? 2'd0 : beat_count + 2'd1;
      end
    end
  end

  // BUFFER
  tsa_sram_256x128 u_buffer (
    .clk          (clk),
    .chip_enable  (write_now || read_now),
    .write_enable (write_now),
    .address      (write_now ? write_pointer : read_pointer),
    .write_data   (packed_word),
    .read_data    (read_word)
  );

  // FIRST WORD HOLD
  // Read data is taken in the cycle after the read, since the macro output is
  // not held across later accesses.
  logic held_clock;

  tsa_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (first_arriving),
    .test_enable (scan_en),
    .clk_gated   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_word <= read_word;
  end

  // WATERMARK
  // The egress can fall behind four lanes for as long as commands keep coming,
  // so the lane must be held. At most eight beats follow the first beat of the
  // tile that lowers room, so that tile stays open and no other starts.
  assign room = tile_count <= ($bits(tile_count))'(TILE_LIMIT);

  // CHECKS
  tile_bound: assert property (@(posedge clk) disable iff (!rst_n)
    tile_count <= ($bits(tile_count))'(TILE_LIMIT + 1));

  word_bound: assert property (@(posedge clk) disable iff (!rst_n)
    stored_words <= 9'(2 * ROWS * (TILE_LIMIT + 1)));

  assert property (@(posedge clk) disable iff (!rst_n) !read_grant || (read_request && kind_valid));

endmodule
