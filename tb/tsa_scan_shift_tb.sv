`timescale 1ns/1ps
// Scan shift test of the routed tile, or of the top when SCAN_SHIFT_TOP is defined.
module tsa_scan_shift_tb;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 17;
  localparam int DRAWS = 3;    // change probability 1/8
`else
  localparam int CHAINS = 4;
  localparam int DRAWS = 1;    // change probability 1/2
`endif

  // CLOCK
  // Shift runs at 100 MHz. At the top, pclk is given the same edges as clk,
  // which is safe because no chain mixes the two clocks.
  logic clk = 1'b0;

  always #5 clk = !clk;

  // TEST INPUTS
  logic              rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_SHIFT_TOP
  // IDLE TOP INPUTS
  wire          pclk = clk;
  logic         presetn = 1'b1;
  logic         s_axis_tvalid = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tready = 1'b1;
  logic         cmd_valid = 1'b0;
  logic [63:0]  cmd_data = '0;
  logic         cmd_rsp_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  wire          s_axis_tready;
  wire          m_axis_tvalid;
  wire  [255:0] m_axis_tdata;
  wire          m_axis_tlast;
  wire  [1:0]   m_axis_tid;
  wire          cmd_ready;
  wire          cmd_rsp_valid;
  wire  [15:0]  cmd_rsp_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  tsa_top dut (.*);
`else
  // IDLE TILE INPUTS
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_buffer = '0;
  logic [7:0]   fill_addr = '0;
  logic [127:0] fill_data = '0;
  logic         seq_valid = 1'b0;
  logic         seq_wait = 1'b0;
  logic [1:0]   seq_op = '0;
  logic [7:0]   seq_k_strips = '0;
  logic [7:0]   seq_p_addr = '0;
  logic [2:0]   seq_p_row = '0;
  logic [7:0]   seq_q_addr = '0;
  logic         drain_ready = 1'b1;

  wire          fill_ready;
  wire          seq_ready;
  wire          drain_valid;
  wire  [63:0]  drain_data;
  wire          drain_last;

  tsa_tile dut (.*);
`endif

  // PATTERN
  // A scan input changes when DRAWS random bits are all ones, so with a
  // probability of 1/2 per cycle at the tile and 1/8 at the top. At 1/4 the
  // gate-level run of the top comes close to ten minutes.
  logic [63:0]       state = 64'h9e37_79b9_7f4a_7c15;
  logic [CHAINS-1:0] change;

  function automatic logic [63:0] xorshift(input logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  // SHIFT AND RECORD
  // Each line holds the bits driven into scan_in for the coming rising edge
  // and the scan_out bits sampled just before them, both mid-cycle.
  int                cycles;
  string             streams;
  int                file;
  logic [CHAINS-1:0] sampled;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("streams=%s", streams)) begin
      $display("FAIL: +cycles and +streams are required");
      $finish;
    end
    file = $fopen(streams, "w");
    if (file == 0) begin
      $display("FAIL: cannot write %s", streams);
      $finish;
    end

    repeat (cycles) begin
      @(negedge clk);
      sampled = scan_out;
      change = '1;
      repeat (DRAWS) begin
        state = xorshift(state);
        change &= state[63 -: CHAINS];
      end
      scan_in = scan_in ^ change;
      $fdisplay(file, "%b %b", scan_in, sampled);
    end

    $fclose(file);
    $display("DONE %0d cycles", cycles);
    $finish;
  end

endmodule
