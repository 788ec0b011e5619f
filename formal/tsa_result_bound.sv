// One result lane from the tile's drain register to its result buffer, in a free environment.
module tsa_result_bound #(
  parameter int ROWS = 3,
  parameter bit STAGED = 1'b0      // lanes 0 and 2 pass a register before the buffer
) (
  input  logic        clk,
  input  logic        rst_n,

  // tile drain
  input  logic        launch,
  input  logic [63:0] drain_data,
  input  logic        drain_last,

  // lane commands and pops
  input  logic        push,
  input  logic        push_split,
  input  logic        push_requant,
  input  logic [5:0]  push_channel,
  input  logic        pop_request,
  input  logic        lookup_offer,
  input  logic [4:0]  lookup_value,
  input  logic        table_written,

  // egress
  input  logic        grant_offer,
  input  logic        stall
);

  localparam logic [3:0] LAST_BEAT = 4'(4 * ROWS - 1);
  localparam int PLAIN_WORDS = 2 * ROWS;
  localparam int REQUANT_WORDS = 2;
  localparam int QUEUE_DEPTH = 7;    // as in the result path

  // RESET
  // A search from the initial state starts with a reset cycle.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      reset_first: assume (!rst_n);
    end
  end

  // TILE DRAIN
  // As in the tile: array_hold is drain_ready registered and set in reset, and
  // the drain register takes a beat only while array_hold is low. Whether the
  // shadow registers hold a beat is left free, which also covers every order
  // of copies and commands in the tile.
  logic drain_ready;
  logic array_hold;
  logic drain_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_hold <= 1'b1;
      drain_valid <= 1'b0;
    end else begin
      array_hold <= !drain_ready;
      drain_valid <= launch && !array_hold;
    end
  end

  // LANE QUEUE AND COMMANDS
  logic        queue_room;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        pop;
  logic        command_valid;
  logic        command_split;
  logic        command_requant;
  logic [3:0]  beat_index;
  logic        shift_ready;
  logic [4:0]  lane_shift;
  logic        lookup_request;
  logic [5:0]  lookup_index;
  logic        lookup_grant;

  tsa_lane_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_last   (head_last),
    .room        (queue_room)
  );

  // The table port grants only a lane that asks, in any cycle, since the
  // other lanes' requests are free.
  assign lookup_grant = lookup_offer && lookup_request;

  tsa_lane_control #(
    .ROWS  (ROWS),
    .DEPTH (8)
  ) u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .push           (push),
    .push_split     (push_split),
    .push_requant   (push_requant),
    .push_channel   (push_channel),
    .beat_pop       (pop),
    .head_valid     (command_valid),
    .head_split     (command_split),
    .head_requant   (command_requant),
    .beat_index     (beat_index),
    .shift_ready    (shift_ready),
    .head_shift     (lane_shift),
    .lookup_request (lookup_request),
    .lookup_index   (lookup_index),
    .lookup_grant   (lookup_grant),
    .lookup_value   (lookup_value),
    .table_written  (table_written)
  );

  // POP
  // The result path pops a lane only with a beat and a command at its heads.
  // The shift, the other lanes of a split-K beat and the lane's turn decide
  // the cycle, so the cycle is left free.
  assign pop = pop_request && head_valid && command_valid;

  // BEAT TO THE BUFFER
  // Lanes 1 to 3 skip the beats of a split-K command, which go to lane 0's
  // sum, and lane 0 takes every beat. A lane that may skip covers one that
  // never does, so the split bit of a command stands for both.
  logic        beat_valid;
  logic [63:0] beat_values;
  logic [3:0]  arriving_index;
  logic        beat_requant;
  logic        stage_valid;
  logic [63:0] stage_values;
  logic [3:0]  stage_index;
  logic        stage_requant;

  if (STAGED) begin : g_staged
    // The split-K sum of lane 0 and the phase register of lane 2, loaded on
    // every pop like their clock gates.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= pop && !command_split;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        stage_values <= head_data;
        stage_index <= beat_index;
        stage_requant <= command_requant;
      end
    end

    assign beat_valid = stage_valid;
    assign beat_values = stage_values;
    assign arriving_index = stage_index;
    assign beat_requant = stage_requant;
  end else begin : g_direct
    assign stage_valid = 1'b0;
    assign stage_values = '0;
    assign stage_index = '0;
    assign stage_requant = 1'b0;
    assign beat_valid = pop && !command_split;
    assign beat_values = head_data;
    assign arriving_index = beat_index;
    assign beat_requant = command_requant;
  end

  // RESULT BUFFER
  // The requantizers change the data alone and are left out.
  logic         buffer_room;
  logic         output_written;
  logic         read_request;
  logic         read_last;
  logic         read_grant;
  logic [127:0] read_word;
  logic [127:0] held_word;

  tsa_result_fifo #(
    .ROWS (ROWS)
  ) u_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .beat_valid     (beat_valid),
    .beat_index     (arriving_index),
    .beat_requant   (beat_requant),
    .beat_values    (beat_values),
    .room           (buffer_room),
    .output_written (output_written),
    .read_request   (read_request),
    .read_last      (read_last),
    .read_grant     (read_grant),
    .read_word      (read_word),
    .held_word      (held_word)
  );

  // The egress may grant any buffer that asks, in any cycle.
  assign read_grant = grant_offer && read_request;

  // DRAIN READY
  // As in the result path, with the stall of the egress free in every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ready <= 1'b0;
    end else begin
      drain_ready <= queue_room && buffer_room && !stall;
    end
  end

  // OPEN OUTPUT TILE
  // The output tile that the next beat at the packing slots belongs to, and
  // whether its kind is already pushed.
  logic [3:0] next_index;
  logic       tail_requant;
  logic       tail_skipped;
  logic       tail_open;

  assign next_index = stage_valid ? stage_index : beat_index;
  assign tail_requant = stage_valid ? stage_requant : command_requant;
  assign tail_skipped = !stage_valid && command_split;
  assign tail_open = next_index != 4'd0 && !tail_skipped;

  // WORD ACCOUNT
  // Every output tile in the kind FIFO owes its words: those still to be
  // written, those in the buffer or on their way to its port, the first word
  // held and the beats already read.
  logic [9:0] owed_words;
  logic [9:0] buffer_words;
  logic [9:0] unwritten_words;
  logic [9:0] tail_words;
  logic [9:0] written_words;
  logic [3:0] tail_pointer;
  logic [4:0] requant_tiles;

  logic [3:0] slot_offset [16];

  always_comb begin
    requant_tiles = '0;
    for (int slot = 0; slot < 16; slot++) begin
      slot_offset[slot] = 4'(slot) - u_fifo.u_kinds.read_pointer;
      if (5'(slot_offset[slot]) < u_fifo.tile_count && u_fifo.u_kinds.entry[slot]) begin
        requant_tiles += 5'd1;
      end
    end
  end

  assign owed_words = 10'(PLAIN_WORDS) * 10'(u_fifo.tile_count) - 10'(PLAIN_WORDS - REQUANT_WORDS) * 10'(requant_tiles);
  assign tail_pointer = u_fifo.u_kinds.write_pointer - 4'd1;
  assign tail_words = tail_requant ? 10'(REQUANT_WORDS) : 10'(PLAIN_WORDS);
  assign written_words = tail_requant ? 10'(next_index >= 4'd8) : 10'(next_index[3:1]);
  assign unwritten_words = tail_open ? tail_words - written_words : 10'd0;
  assign buffer_words = 10'(u_fifo.stored_words) + 10'(u_fifo.write_now) + 10'({u_fifo.beat_count, 1'b0})
                        + 10'(u_fifo.first_pending);

  // BEATS STILL TO COME
  // Beats in the lane queue and the drain register, the beat that a low
  // array_hold lets the tile send and the one that a high drain_ready allows
  // next.
  logic [3:0] coming_beats;

  assign coming_beats = 4'(u_queue.count) + 4'(drain_valid) + 4'(!array_hold) + 4'(drain_ready);

  // HELPER INVARIANTS
  // They are checked on the state of their own cycle, unlike the clocked RTL
  // checks, which read the cycle before. The first two are the RTL's bounds.
  always_comb begin
    if (rst_n) begin
      tile_limit: assert (u_fifo.tile_count <= 5'd16);

      word_limit: assert (u_fifo.stored_words <= 9'(2 * ROWS * 16));

      queue_loop: assert (coming_beats <= 4'(QUEUE_DEPTH));

      command_held: assert (beat_index <= LAST_BEAT && (beat_index == 4'd0 || command_valid));

      kind_pointers: assert (u_fifo.u_kinds.write_pointer - u_fifo.u_kinds.read_pointer == u_fifo.tile_count[3:0]);

      head_beat: assert (u_fifo.beat_count <= 2'(ROWS - 1)
                         && !(u_fifo.kind_valid && u_fifo.kind_requant && u_fifo.beat_count != 2'd0));

      first_word_held: assert (!u_fifo.first_pending || u_fifo.stored_words != 9'd0);

      tail_kind: assert (!tail_open || (u_fifo.tile_count != 5'd0 && u_fifo.u_kinds.entry[tail_pointer] == tail_requant));

      word_account: assert (buffer_words + unwritten_words == owed_words);

      held_lane: assert (u_fifo.tile_count != 5'd16
                         || (tail_open && 5'(next_index) + 5'(coming_beats) + 5'(stage_valid) <= 5'(QUEUE_DEPTH + 1 + int'(STAGED))));
    end
  end

  if (STAGED) begin : g_stage_checks
    always_comb begin
      if (rst_n) begin
        stage_command: assert (!stage_valid
                               || (stage_index == LAST_BEAT ? beat_index == 4'd0
                                   : stage_index < LAST_BEAT && beat_index == stage_index + 4'd1
                                     && command_requant == stage_requant && !command_split));
      end
    end
  end

endmodule
