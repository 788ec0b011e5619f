`timescale 1ns/1ps
// Four-state reset test of the top's control outputs.
module tsa_four_state_tb;

  localparam int RESET_CLK_CYCLES = 60;
  localparam int RUN_CLK_CYCLES = 400;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = !clk;

  // The APB clock is offset so that its edges fall between core edges
  initial begin
    #0.25;
    forever #5 pclk = !pclk;
  end

  // IDLE INPUTS
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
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

  wire  [16:0]  scan_out;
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

  // CHECKS
  logic checking = 1'b0;
  int   failures = 0;
  string first_failure = "";

  int   scan_failures = 0;

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      if (failures == 0) begin
        $sformat(first_failure, "%s unknown at %0.3f ns", name, $realtime);
      end
      failures++;
      if (name.substr(0, 7) == "scan_out") scan_failures++;
    end
  endtask

  // Sampled 100 ps after each core clock edge, once both resets are released
  always @(clk) begin
    if (checking) begin
      #0.1;
      check("cmd_ready", cmd_ready);
      check("cmd_rsp_valid", cmd_rsp_valid);
      check("s_axis_tready", s_axis_tready);
      check("m_axis_tvalid", m_axis_tvalid);
      if (m_axis_tvalid === 1'b1) check("m_axis_tlast", m_axis_tlast);
      check("apb_pready", apb_pready);
      if (apb_pready === 1'b1) check("apb_pslverr", apb_pslverr);
      for (int chain = 0; chain < 17; chain++) begin
        check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
  end

  // RESET AND RUN
  // Both resets are released away from the edges of their own clocks.
  initial begin
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    #0.25 rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    checking = 1'b1;
    repeat (RUN_CLK_CYCLES) @(posedge clk);
    #0.4;
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %s (%0d unknown samples)", first_failure, failures);
      $display("  scan_out unknown in %0d samples, the other outputs in %0d", scan_failures, failures - scan_failures);
    end
    $finish;
  end

endmodule
