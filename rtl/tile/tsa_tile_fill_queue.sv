// Fill input register, write rotator and three-strip fill queue of one tile.
module tsa_tile_fill_queue (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             fill_valid,
  input  logic [1:0]       fill_buffer,
  input  logic [7:0]       fill_addr,
  input  logic [127:0]     fill_data,
  output logic             fill_ready,
  input  logic             head_write,          // head strip goes to the banks this cycle
  output logic             head_valid,
  output logic [2:0]       head_buffer,         // one-hot W, A, G
  output logic [7:0]       head_address,
  output logic [3:0][31:0] head_bank_data,      // already in bank order
  output logic [1:0]       strips_pending       // held after this cycle's head write
);

  // INPUT REGISTER
  logic             input_valid;
  logic [1:0]       input_buffer;
  logic [7:0]       input_address;
  logic [3:0][31:0] input_lane;
  logic             input_clock;

  tsa_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .clk_gated   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_buffer <= fill_buffer;
    input_address <= fill_addr;
    input_lane <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fill_valid;
    end
  end

  // WRITE ROTATOR
  // Row strip i = address mod 4 sends lane L to bank (i + L) mod 4.
  logic [1:0]       strip_row;
  logic [3:0][31:0] rotated_lane;

  assign strip_row = input_address[1:0];

  for (genvar bank = 0; bank < 4; bank++) begin : gen_rotate
    assign rotated_lane[bank] = input_lane[2'(bank) - strip_row];
  end

  // QUEUE COUNT
  // A strip spends one cycle in the input register and then always finds an entry, so the register has no
  // hold. The watermark below keeps this true, and fill_queue_bound checks it.
  logic [1:0] queue_count;
  logic [1:0] input_slot;                       // entry that the input strip lands in

  assign head_valid = queue_count != 2'd0;
  assign input_slot = queue_count - 2'(head_write);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(input_valid) - 2'(head_write);
    end
  end

  // QUEUE ENTRIES
  // Entry 0 is the head and the others move down on every write, so the macro pins are driven straight
  // from flops.
  logic [2:0]             input_buffer_select;
  logic [3:0][2:0]        entry_buffer;
  logic [3:0][7:0]        entry_address;
  logic [3:0][3:0][31:0]  entry_bank_data;

  assign input_buffer_select = {input_buffer == 2'd2, input_buffer == 2'd1, input_buffer == 2'd0};

  // Nothing moves up from below the last entry.
  assign entry_buffer[3] = 3'b000;
  assign entry_address[3] = 8'd0;
  assign entry_bank_data[3] = '0;

  for (genvar entry = 0; entry < 3; entry++) begin : gen_entry
    logic             load_input;
    logic             move_down;
    logic             entry_clock;
    logic [2:0]       buffer;
    logic [7:0]       address;
    logic [3:0][31:0] bank_data;

    assign load_input = input_valid & (input_slot == 2'(entry));
    assign move_down = head_write & (3'(queue_count) > 3'(entry + 1));

    tsa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load_input | move_down),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      buffer <= load_input ? input_buffer_select : entry_buffer[entry + 1];
      address <= load_input ? input_address : entry_address[entry + 1];
      bank_data <= load_input ? rotated_lane : entry_bank_data[entry + 1];
    end

    assign entry_buffer[entry] = buffer;
    assign entry_address[entry] = address;
    assign entry_bank_data[entry] = bank_data;
  end

  assign head_buffer = entry_buffer[0];
  assign head_address = entry_address[0];
  assign head_bank_data = entry_bank_data[0];

  // READY WATERMARK
  // Three strips can still arrive after the count is sampled, and a head is written in every odd cycle
  // among them. At most four strips are then held, four only in an odd cycle that writes one, so
  // strips_pending never exceeds three.
  logic [2:0] strips_held;

  assign strips_held = 3'(queue_count) + 3'(input_valid);
  assign strips_pending = 2'(strips_held - 3'(head_write));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= strips_held <= 3'd2;
    end
  end

  // ASSERTIONS
  fill_write_from_empty: assert property (@(posedge clk) disable iff (!reset_n)
    !(head_write && !head_valid));

  // A strip that found the three entries full with no write would need a fourth entry, and the next strip
  // would arrive at a full input register.
  fill_queue_bound: assert property (@(posedge clk) disable iff (!reset_n)
    !(input_valid && queue_count == 2'd3 && !head_write));

endmodule
