// Shared two-beat store and the fill ports of the tiles, beside the ingress.
module tsa_fill_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beats from the ingress
  input  logic [255:0] s_axis_tdata,
  input  logic         beat_take,
  input  logic [3:0]   beat_targets,
  input  logic [7:0]   beat_address,
  input  logic [1:0]   beat_buffer,
  input  logic         beat_last,
  output logic         room_for_beat,    // an entry is free next cycle
  output logic         room_for_two,     // both entries are free next cycle
  output logic [3:0]   strip_done,

  // fill ports of the tiles
  output logic [3:0]   fill_valid,
  input  logic [3:0]   fill_ready,
  output logic [7:0]   fill_buffer,
  output logic [31:0]  fill_addr,
  output logic [511:0] fill_data
);

  // STORE
  // A beat is written once, whatever its targets, with a bit for each strip
  // that each target still owes. An entry is free when no bit is left.
  logic [255:0] entry_data [2];
  logic [7:0]   entry_address [2];
  logic [1:0]   entry_buffer [2];
  logic         entry_last [2];
  logic [3:0]   owe_first [2];
  logic [3:0]   owe_second [2];
  logic         older;                   // entry written first, when both hold a beat

  logic [3:0]   beat_write;
  logic [1:0]   entry_used;
  logic         store_write;
  logic         write_entry;

  assign beat_write = {4{beat_take}} & beat_targets;
  assign entry_used[0] = |{owe_first[0], owe_second[0]};
  assign entry_used[1] = |{owe_first[1], owe_second[1]};
  assign store_write = beat_take & |beat_targets;
  assign write_entry = entry_used[0];

  // A free entry is clocked whenever a beat with targets may arrive, whether
  // or not it does, so that s_axis_tvalid reaches no clock gate. Data loaded
  // into a free entry without a beat is never read.

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clock;
    logic [255:0] data;
    logic [7:0]   address;
    logic [1:0]   buffer;
    logic         last;

    tsa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (|beat_targets & !entry_used[entry] & (write_entry == entry[0])),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= s_axis_tdata;
      address <= beat_address;
      buffer <= beat_buffer;
      last <= beat_last;
    end

    assign entry_data[entry] = data;
    assign entry_address[entry] = address;
    assign entry_buffer[entry] = buffer;
    assign entry_last[entry] = last;
  end

  // SEND
  // A tile sends its oldest owed strip. A tile that owes nothing takes the
  // first strip of an arriving beat straight from the bus, so a scatter beat
  // leaves its entry one cycle after it arrives and two entries carry the
  // ingress at one beat per cycle. fill_ready is taken at the pin; the tile's
  // watermark leaves room for the strip that the port register launches.
  logic [3:0] owing;
  logic [3:0] head_entry;
  logic [3:0] head_second;
  logic [3:0] store_send;
  logic [3:0] bus_send;
  logic [3:0] clear_first [2];
  logic [3:0] clear_second [2];

  for (genvar tile = 0; tile < 4; tile++) begin : g_send
    logic owes_older;

    assign owes_older = owe_first[older][tile] | owe_second[older][tile];
    assign owing[tile] = owes_older | owe_first[!older][tile] | owe_second[!older][tile];
    assign head_entry[tile] = owes_older ? older : !older;
    assign head_second[tile] = !owe_first[head_entry[tile]][tile];
    assign store_send[tile] = fill_ready[tile] & owing[tile];
    assign bus_send[tile] = fill_ready[tile] & !owing[tile] & beat_write[tile];

    for (genvar entry = 0; entry < 2; entry++) begin : g_clear
      assign clear_first[entry][tile] = store_send[tile] & (head_entry[tile] == entry[0]) & !head_second[tile];
      assign clear_second[entry][tile] = store_send[tile] & (head_entry[tile] == entry[0]) & head_second[tile];
    end
  end

  // OWED STRIPS
  logic [3:0] left_first [2];
  logic [3:0] left_second [2];
  logic [1:0] free_next;

  for (genvar entry = 0; entry < 2; entry++) begin : g_owed
    assign left_first[entry] = owe_first[entry] & ~clear_first[entry];
    assign left_second[entry] = owe_second[entry] & ~clear_second[entry];
    assign free_next[entry] = !(|{left_first[entry], left_second[entry]});

    logic [3:0] first;
    logic [3:0] second;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first <= 4'd0;
        second <= 4'd0;
      end else if (store_write && write_entry == entry[0]) begin
        first <= beat_write & ~bus_send;
        second <= beat_write;
      end else begin
        first <= left_first[entry];
        second <= left_second[entry];
      end
    end

    assign owe_first[entry] = first;
    assign owe_second[entry] = second;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= 1'b0;
    end else if (store_write) begin
      older <= free_next[!write_entry] ? write_entry : !write_entry;
    end else if (free_next[older]) begin
      older <= !older;
    end
  end

  // The ingress promises a beat a cycle ahead from these, which count the
  // entries that free in this cycle.
  assign room_for_beat = |free_next;
  assign room_for_two = &free_next;

  // FILL PORT REGISTERS
  for (genvar tile = 0; tile < 4; tile++) begin : g_port
    logic         port_clock;
    logic         send;
    logic         valid_q;
    logic         done_q;
    logic [127:0] data_inverted;
    logic [7:0]   address_inverted;
    logic [1:0]   buffer_inverted;
    logic [255:0] head_data;

    assign send = store_send[tile] | bus_send[tile];
    assign head_data = entry_data[head_entry[tile]];

    // The port register is clocked whenever the tile may take a strip, so
    // that s_axis_tvalid reaches no clock gate. Only valid_q follows the send.
    tsa_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (fill_ready[tile] & (owing[tile] | beat_targets[tile])),
      .test_enable (scan_en),
      .clk_gated   (port_clock)
    );

    // The port registers hold the strip inverted, so that the kit's flops,
    // which have only an inverted output, drive the tile pins directly.
    always_ff @(posedge port_clock) begin
      if (!owing[tile]) begin
        data_inverted <= ~s_axis_tdata[127:0];
        address_inverted <= ~beat_address;
        buffer_inverted <= ~beat_buffer;
      end else begin
        data_inverted <= ~(head_second[tile] ? head_data[255:128] : head_data[127:0]);
        address_inverted <= ~(entry_address[head_entry[tile]] + {7'd0, head_second[tile]});
        buffer_inverted <= ~entry_buffer[head_entry[tile]];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        done_q <= 1'b0;
      end else begin
        valid_q <= send;
        done_q <= store_send[tile] & head_second[tile] & entry_last[head_entry[tile]];
      end
    end

    assign fill_valid[tile] = valid_q;
    assign fill_data[128 * tile +: 128] = ~data_inverted;
    assign fill_addr[8 * tile +: 8] = ~address_inverted;
    assign fill_buffer[2 * tile +: 2] = ~buffer_inverted;
    assign strip_done[tile] = done_q;
  end

  // ASSERTIONS
  store_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(store_write && entry_used[0] && entry_used[1]));

  second_before_first: assert property (@(posedge clk) disable iff (!rst_n)
    ((owe_first[0] & ~owe_second[0]) == 4'd0) && ((owe_first[1] & ~owe_second[1]) == 4'd0));

endmodule
