// Egress arbiter, beat assembly and AXI4-Stream output queue of the result buffers.
module tsa_egress (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // result buffers
  input  logic [3:0]          read_request,
  input  logic [3:0]          read_last,
  output logic [3:0]          read_grant,
  input  logic [3:0][127:0]   read_word,
  input  logic [3:0][127:0]   held_word,

  // AXI4-Stream master
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,
  output logic [255:0]        m_axis_tdata,
  output logic                m_axis_tlast,
  output logic [1:0]          m_axis_tid,

  // a beat waits on tready, registered
  output logic                stall
);

  // OUTPUT QUEUE CREDIT
  // The queue is the output register and two spare entries. A grant is given
  // only when its beat will find a free entry without any transfer, so tready
  // reaches only the output load and the queue counters.
  logic       main_valid;
  logic [1:0] spare_count;
  logic       arrive_valid;
  logic       credit;

  assign credit = ({1'b0, spare_count} + {2'd0, main_valid} + {2'd0, arrive_valid}) <= 3'd2;

  // ROUND ROBIN
  // After a beat from buffer b the search starts at b + 1.
  logic [1:0] last_buffer;
  logic [1:0] chosen;
  logic       found;
  logic       granted;

  always_comb begin
    found = 1'b0;
    chosen = last_buffer;
    for (int step = 1; step <= 4; step++) begin
      if (!found && read_request[last_buffer + 2'(step)]) begin
        found = 1'b1;
        chosen = last_buffer + 2'(step);
      end
    end
  end

  assign granted = found && credit;

  always_comb begin
    read_grant = 4'b0000;
    read_grant[chosen] = granted;
  end

  // ARRIVING BEAT
  // The second word leaves the macro in the cycle after the grant. The words
  // are picked by a one-hot copy of the buffer number, so that each bit is an
  // AND-OR of four words with no decoding of its own.
  logic [1:0]   arrive_buffer;
  logic [3:0]   arrive_select;
  logic         arrive_last;
  logic [255:0] arrive_words;
  logic [258:0] arrive_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_buffer <= 2'd3;
      arrive_valid <= 1'b0;
    end else begin
      if (granted) begin
        last_buffer <= chosen;
      end
      arrive_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    arrive_buffer <= chosen;
    arrive_select <= 4'b0001 << chosen;
    arrive_last <= read_last[chosen];
  end

  always_comb begin
    arrive_words = '0;
    for (int buffer = 0; buffer < 4; buffer++) begin
      arrive_words |= {256{arrive_select[buffer]}} & {read_word[buffer], held_word[buffer]};
    end
  end

  assign arrive_beat = {arrive_last, arrive_buffer, arrive_words};

  // SPARE ENTRIES
  logic         main_load;
  logic         take_spare;
  logic         arrive_to_spare;
  logic         spare_write;
  logic         spare_read;
  logic [1:0]   spare_count_next;
  logic         spare_read_next;
  logic [258:0] spare [2];

  assign main_load = !main_valid || m_axis_tready;
  assign take_spare = main_load && spare_count != 2'd0;
  assign arrive_to_spare = arrive_valid && !(main_load && spare_count == 2'd0);

  for (genvar entry = 0; entry < 2; entry++) begin : g_spare
    logic         spare_clock;
    logic [258:0] stored;

    // The arriving beat is written whether or not it stays, since the entry
    // at the write pointer is free.
    tsa_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (arrive_valid && spare_write == 1'(entry)),
      .test_enable (scan_en),
      .clk_gated   (spare_clock)
    );

    always_ff @(posedge spare_clock) begin
      stored <= arrive_beat;
    end

    assign spare[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_write <= 1'b0;
      spare_read <= 1'b0;
      spare_count <= 2'd0;
    end else begin
      spare_write <= spare_write ^ arrive_to_spare;
      spare_read <= spare_read_next;
      spare_count <= spare_count_next;
    end
  end

  assign spare_read_next = spare_read ^ take_spare;
  assign spare_count_next = spare_count + 2'(arrive_to_spare) - 2'(take_spare);

  // OUTPUT REGISTER
  // The source of the next beat is registered one-hot beside the counters, in
  // the order spare 0, spare 1, arriving beat. It needs no reset, because the
  // counters' next values are already clear in the last cycle of a reset.
  logic [2:0]   main_source;
  logic [258:0] main_next;
  logic         main_fill;
  logic         main_clock;

  always_ff @(posedge clk) begin
    main_source <= {spare_count_next == 2'd0,
                    spare_count_next != 2'd0 && spare_read_next,
                    spare_count_next != 2'd0 && !spare_read_next};
  end

  assign main_next = ({259{main_source[0]}} & spare[0])
                   | ({259{main_source[1]}} & spare[1])
                   | ({259{main_source[2]}} & arrive_beat);
  assign main_fill = main_load && (spare_count != 2'd0 || arrive_valid);

  tsa_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_fill),
    .test_enable (scan_en),
    .clk_gated   (main_clock)
  );

  // Held inverted, so that the kit's flops drive the port without inverters
  logic [255:0] data_inverted;

  always_ff @(posedge main_clock) begin
    data_inverted <= ~main_next[255:0];
  end

  assign m_axis_tdata = ~data_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tid <= 2'd0;
    end else begin
      if (main_load) begin
        main_valid <= spare_count != 2'd0 || arrive_valid;
      end
      if (main_fill) begin
        m_axis_tlast <= main_next[258];
        m_axis_tid <= main_next[257:256];
      end
    end
  end

  // The synchronized reset is asserted asynchronously, so valid drops in the
  // first cycle of a reset, before the flops clear.
  assign m_axis_tvalid = main_valid && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= m_axis_tvalid && !m_axis_tready;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !arrive_to_spare || spare_count != 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) arrive_select == 4'b0001 << arrive_buffer);
  assert property (@(posedge clk) disable iff (!rst_n)
    main_source == {spare_count == 2'd0, spare_count != 2'd0 && spare_read, spare_count != 2'd0 && !spare_read});

endmodule
