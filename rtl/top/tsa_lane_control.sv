// Command queue, beat count and row shifts of one result lane.
module tsa_lane_control #(
  parameter int ROWS = 3,     // 3 or 4
  parameter int DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // command push as a MATMUL issues
  input  logic       push,
  input  logic       push_split,
  input  logic       push_requant,
  input  logic [5:0] push_channel,

  // head command and the position of the next beat
  input  logic       beat_pop,
  output logic       head_valid,
  output logic       head_split,
  output logic       head_requant,
  output logic [3:0] beat_index,
  output logic       shift_ready,      // the shift of the next beat is held
  output logic [4:0] head_shift,       // from a register

  // table port, granted in turn, read in the cycle after the grant
  output logic       lookup_request,
  output logic [5:0] lookup_index,
  input  logic       lookup_grant,
  input  logic [4:0] lookup_value,
  input  logic       table_written
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [3:0] LAST_BEAT = 4'(4 * ROWS - 1);
  localparam logic [1:0] LAST_ROW = 2'(ROWS - 1);

  // COMMAND QUEUE
  // Entry: split, requant, channel base. The head is kept in its own register,
  // so the pop decision starts from flops.
  logic [7:0]               entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     command_pop;
  logic [7:0]               push_entry;
  logic [7:0]               head_entry;
  logic [7:0]               second_entry;
  logic                     second_valid;
  logic                     push_to_head;

  assign command_pop = beat_pop && beat_index == LAST_BEAT;
  assign push_entry = {push_split, push_requant, push_channel};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push);
      read_pointer <= read_pointer + POINTER_WIDTH'(command_pop);
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(command_pop);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic       entry_clock;
    logic [7:0] stored;

    tsa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(index)),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_entry;
    end

    assign entry[index] = stored;
  end

  assign second_entry = entry[read_pointer + 1'b1];
  assign push_to_head = push && (count == '0 || (count == COUNT_WIDTH'(1) && command_pop));

  always_ff @(posedge clk) begin
    if (push_to_head) begin
      head_entry <= push_entry;
    end else if (command_pop) begin
      head_entry <= second_entry;
    end
  end

  assign head_valid = count != '0;
  assign second_valid = count > COUNT_WIDTH'(1);
  assign head_split = head_entry[7];
  assign head_requant = head_entry[6];

  // BEAT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 4'd0;
    end else if (beat_pop) begin
      beat_index <= command_pop ? 4'd0 : beat_index + 4'd1;
    end
  end

  // ROW SHIFTS
  // The current shift serves the row of the next beat and the ahead shift the
  // row after it, which after the last row is row 0 of the second command. A
  // table write drops both, so no value read before the write is used after it.
  logic [1:0] row;
  logic       row_end;
  logic       current_valid;
  logic [4:0] current_shift;
  logic       ahead_valid;
  logic [4:0] ahead_shift;
  logic       current_request;
  logic       ahead_request;
  logic       early;
  logic       grant_current;
  logic       grant_ahead;

  assign row = beat_index[3:2];
  assign row_end = beat_pop && beat_index[1:0] == 2'd3;

  // LOOKUP REQUEST
  // A granted lookup reads the table in the next cycle, where its value
  // arrives. A lane does not ask again for a shift that is arriving. In the
  // last cycle of a row whose successor's shift is held or arriving, the lane
  // already asks for the shift two rows on, which the ahead register takes as
  // it frees. Four lanes that start a row together then have four cycles for
  // their four lookups before the next row begins, where the row itself gives
  // only three. A plain head needs no shift, so its lane asks only for the
  // shifts ahead, and after a table write one lookup a row brings it back ahead
  // while the other lanes keep the port busy.
  logic arriving_current;
  logic arriving_ahead;
  logic [2:0] target_row;

  assign early = row_end && (ahead_valid || arriving_ahead);
  assign target_row = {1'b0, row} + (current_request ? 3'd0 : early ? 3'd2 : 3'd1);
  assign current_request = !current_valid && !arriving_current && head_valid && head_requant;
  assign ahead_request = (current_valid || arriving_current || (head_valid && !head_requant))
                         && (early || (!ahead_valid && !arriving_ahead))
                         && (target_row <= 3'(LAST_ROW) || second_valid);
  assign lookup_request = current_request || ahead_request;

  always_comb begin
    if (target_row <= 3'(LAST_ROW)) begin
      lookup_index = head_entry[5:0] + {3'd0, target_row};
    end else begin
      lookup_index = second_entry[5:0] + {3'd0, target_row - 3'(ROWS)};
    end
  end

  assign grant_current = lookup_grant && current_request;
  assign grant_ahead = lookup_grant && !current_request;

  // A row that ends in the grant cycle of a late ahead lookup turns it into the
  // current one, and makes a current lookup useless.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving_current <= 1'b0;
      arriving_ahead <= 1'b0;
    end else begin
      arriving_current <= row_end ? grant_ahead && !early : grant_current;
      arriving_ahead <= grant_ahead && (!row_end || early);
    end
  end

  // SHIFT REGISTERS
  // A beat takes its shift only from the current register, never from the
  // table in the cycle that the value arrives, so the table's read and the
  // lookup grant stay out of the requantizers. A value that arrives in the
  // cycle of a table write was read before the write lands, so it is not kept.
  always_ff @(posedge clk) begin
    if (!rst_n || table_written) begin
      current_valid <= 1'b0;
      ahead_valid <= 1'b0;
    end else if (row_end) begin
      current_valid <= ahead_valid || arriving_ahead;
      ahead_valid <= 1'b0;
    end else begin
      current_valid <= current_valid || arriving_current;
      ahead_valid <= ahead_valid || arriving_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      current_shift <= arriving_ahead ? lookup_value : ahead_shift;
    end else if (arriving_current) begin
      current_shift <= lookup_value;
    end
    if (arriving_ahead) begin
      ahead_shift <= lookup_value;
    end
  end

  assign head_shift = current_shift;
  assign shift_ready = !head_requant || current_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !push || command_pop || count < COUNT_WIDTH'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !beat_pop || head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !arriving_current || !current_valid);

endmodule
