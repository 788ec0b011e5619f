`timescale 1ns/1ps

module tsa_tb;

  // TABLE SIZES
  localparam int PHASES = 16;
  localparam int COMMANDS = 1024;
  localparam int BEATS = 4096;
  localparam int RESULTS = 4096;
  localparam int RESPONSES = 1024;
  localparam int ACCESSES = 512;

  // PHASE KNOBS
  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int PERIODIC = 2;
  localparam int HOLD = 3;
  localparam int MEASURE_SCATTER = 1;
  localparam int MEASURE_STALL = 2;
  localparam int MEASURE_MACS = 3;
  localparam int MEASURE_INFLIGHT = 4;
  localparam int ACTION_RESET_COMMAND = 1;    // core reset while cmd_ready is high
  localparam int ACTION_RESET_INGRESS = 2;    // core reset while s_axis_tready is high
  localparam int ACTION_RESET_RESPONSE = 3;   // core reset while cmd_rsp_valid is high
  localparam int ACTION_RESET_IDLE = 4;       // core reset before the phase, released a set time after a pclk edge

  // APB OPERATIONS
  localparam int APB_WRITE = 1;
  localparam int APB_READ = 2;
  localparam int APB_WRITE_ERROR = 3;
  localparam int APB_READ_ERROR = 4;
  localparam int AT_START = 0;
  localparam int AT_END = 1;
  localparam int AT_COMMAND = 2;

  // LIMITS
  localparam int INFLIGHT_LIMIT = 16;
  localparam int HOLD_ONSET = 8;
  localparam int STALL_PERIOD = 256;
  localparam int STALL_SETTLE = 16;
  localparam int WINDOWS = 64;
  localparam int IDLE_LIMIT = 6000;      // clk cycles with no transfer at all
  localparam longint CYCLE_LIMIT = 400000;
  localparam int APB_WAIT_LIMIT = 200;   // pclk cycles for one access
  localparam int APB_RESET_NEWS = 4;     // pclk cycles after rst_n rises in which an access may still see the reset
  localparam int TIED_ACCESS_LIMIT = 120; // clk cycles from a command's acceptance to the end of an access tied to it

  localparam int BUFFER_NEAR_FULL = 30;  // output tiles above which a result buffer holds its own tile

  real period_ns;
  string test;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic test_mode;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic s_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [1:0] m_axis_tid;
  logic cmd_valid;
  logic cmd_ready;
  logic [63:0] cmd_data;
  logic cmd_rsp_valid;
  logic cmd_rsp_ready;
  logic [15:0] cmd_rsp_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  tsa_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cmd_rsp_valid (cmd_rsp_valid),
    .cmd_rsp_ready (cmd_rsp_ready),
    .cmd_rsp_data  (cmd_rsp_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // CASE TABLES
  // Entry 0 of each table holds its length; entries follow from 1.
  logic [255:0] phase_table [0:PHASES];
  logic [95:0] command_table [0:COMMANDS];
  logic [303:0] ingress_table [0:BEATS];
  logic [271:0] result_table [0:RESULTS];
  logic [23:0] response_table [0:RESPONSES];
  logic [87:0] access_table [0:ACCESSES];
  int phase_count;
  int command_count;
  int ingress_count;
  int result_count;
  int response_count;
  int access_count;
  int command_last [PHASES];
  int ingress_last [PHASES];

  // EXPECTED RESULTS
  int result_queue [4][$];
  int fill_queue [$];
  int matmul_queue [$];
  int malformed_list [$];
  int results_seen [4];

  // FILL ORDER AND LANE COUNTS
  bit marked_run;                        // the case marks beats that must follow the beat ahead at once
  int marked_total [PHASES];
  int marked_taken [PHASES];
  int unicast_after_broadcast [PHASES];  // beats to one tile taken in the cycle after a beat to several
  longint order_cycle;                   // own count, so that the order block does not race the main one
  int order_row;                         // ingress row of the next beat taken
  int order_fill_beats [$];              // beats of each accepted FILL still to complete
  int order_beats_left [$];              // beats of each accepted FILL still to be taken
  bit order_broadcast [$];               // that FILL sends each beat to several tiles
  bit order_last_broadcast;
  int order_beats_accepted;
  int order_beats_taken;
  int order_beats_completed;
  longint order_last_cycle;              // cycle of the last beat taken
  bit order_last_armed;                  // that beat was taken with the store empty and more beats owed
  int lane_outputs [4];                  // outputs accepted and not yet sent, per m_axis_tid
  int lane_peak [4];

  // RUN STATE
  longint cycle;
  longint pclk_cycle;
  longint pclk_rise_cycle;               // clk cycle count at the last pclk rising edge
  longint last_progress;
  int phase_now;
  bit phase_live;
  longint phase_start;
  bit flush_request;
  bit reset_checks;
  int sent;
  int completed;
  int beats_owed;                        // ingress beats that accepted FILLs still wait for
  int beats_taken;
  int fill_ends [$];                     // beats_taken at which each accepted FILL has all its beats
  longint stall_since;                   // first cycle of the egress stall under way, or -1
  longint matmul_stalls [$];             // per accepted MATMUL, the stall that held it from the start, or -1
  int inflight_peak;
  int command_next;
  bit tied_busy;                         // APB accesses tied to commands of this phase still to run
  int ingress_next;
  int command_gap;
  int ingress_gap;
  logic [4:0] shadow [64];

  // current phase knobs
  int egress_mode;
  int egress_param;
  int response_mode;
  int response_param;
  int ingress_mode;
  int ingress_param;
  int command_mode;
  int command_param;
  int measure;
  int measure_param;
  int action;
  int action_param;

  // stream stability
  bit egress_stalled;
  logic [258:0] egress_held;
  bit response_stalled;
  logic [15:0] response_held;
  longint egress_offset;

  // measurements
  longint ingress_first;
  longint ingress_last_seen;
  int ingress_taken;
  int window_beats [WINDOWS];
  int window_cycles [WINDOWS];
  int window_busy [WINDOWS];
  longint output_done [4][$];

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clk = 1'b0;
    pclk = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #2.3;
        forever #5.0 pclk = ~pclk;
      end
    join_none
  end

  // FAILURE
  task automatic fail(input string reason);
    $display("%0.3f ns, cycle %0d, phase %0d: %s", $realtime, cycle, phase_now, reason);
    $display("BENCH FAIL");
    $error("%s", reason);
    $finish;
  endtask

  function automatic string pending_summary();
    string text;
    text = $sformatf("commands %0d of %0d sent, beats %0d of %0d sent, results left %0d/%0d/%0d/%0d, completions left fill %0d matmul %0d malformed %0d, in flight %0d",
                     command_next - 1, command_count, ingress_next - 1, ingress_count,
                     result_queue[0].size(), result_queue[1].size(), result_queue[2].size(), result_queue[3].size(),
                     fill_queue.size(), matmul_queue.size(), malformed_list.size(), sent - completed);
    if (ingress_next <= ingress_count && completed < int'(ingress_table[ingress_next][303:288]))
      text = {text, $sformatf(", next beat held until %0d completions", int'(ingress_table[ingress_next][303:288]))};
    return text;
  endfunction

  // LOADING
  task automatic load_cases();
    string folder;
    folder = {"tests/cases/", test, "/"};
    phase_table[0] = '1;
    command_table[0] = '1;
    ingress_table[0] = '1;
    result_table[0] = '1;
    response_table[0] = '1;
    access_table[0] = '1;
    $readmemh({folder, "phase.hex"}, phase_table);
    $readmemh({folder, "cmd.hex"}, command_table);
    $readmemh({folder, "in.hex"}, ingress_table);
    $readmemh({folder, "out.hex"}, result_table);
    $readmemh({folder, "rsp.hex"}, response_table);
    $readmemh({folder, "apb.hex"}, access_table);
    if (&phase_table[0] || &command_table[0] || &ingress_table[0] || &result_table[0] || &response_table[0] || &access_table[0])
      fail({"a case file is missing in ", folder});
    phase_count = int'(phase_table[0][31:0]);
    command_count = int'(command_table[0][31:0]);
    ingress_count = int'(ingress_table[0][31:0]);
    result_count = int'(result_table[0][31:0]);
    response_count = int'(response_table[0][23:0]);
    access_count = int'(access_table[0][31:0]);
    if (phase_count < 1 || phase_count > PHASES || command_count > COMMANDS || ingress_count > BEATS
        || result_count > RESULTS || response_count > RESPONSES || access_count > ACCESSES)
      fail({"case tables out of range in ", folder});

    for (int p = 0; p < PHASES; p++) begin
      command_last[p] = 0;
      ingress_last[p] = 0;
      for (int n = 1; n <= command_count; n++)
        if (int'(command_table[n][79:72]) <= p) command_last[p] = n;
      for (int n = 1; n <= ingress_count; n++)
        if (int'(ingress_table[n][271:264]) <= p) ingress_last[p] = n;
    end
    for (int n = 1; n <= result_count; n++)
      result_queue[result_table[n][258:257]].push_back(n);
    for (int n = 1; n <= response_count; n++) begin
      if (response_table[n][10]) malformed_list.push_back(n);
      else if (response_table[n][9:8] == 2'd0) fill_queue.push_back(n);
      else matmul_queue.push_back(n);
    end
    $display("case %s: %0d phases, %0d commands, %0d ingress beats, %0d egress beats, %0d completions, %0d APB accesses",
             test, phase_count, command_count, ingress_count, result_count, response_count, access_count);
  endtask

  // PHASE CONTROL
  function automatic int knob(int p, int index);
    return int'(phase_table[p + 1][16 * index +: 16]);
  endfunction

  function automatic bit phase_done(int p);
    if (command_next <= command_last[p] || ingress_next <= ingress_last[p]) return 0;
    for (int tid = 0; tid < 4; tid++)
      if (result_queue[tid].size() > 0 && int'(result_table[result_queue[tid][0]][271:264]) <= p) return 0;
    if (fill_queue.size() > 0 && int'(response_table[fill_queue[0]][23:16]) <= p) return 0;
    if (matmul_queue.size() > 0 && int'(response_table[matmul_queue[0]][23:16]) <= p) return 0;
    foreach (malformed_list[n])
      if (int'(response_table[malformed_list[n]][23:16]) <= p) return 0;
    return 1;
  endfunction

  task automatic start_phase(int p);
    egress_mode = knob(p, 0);
    egress_param = knob(p, 1);
    response_mode = knob(p, 2);
    response_param = knob(p, 3);
    ingress_mode = knob(p, 4);
    ingress_param = knob(p, 5);
    command_mode = knob(p, 6);
    command_param = knob(p, 7);
    measure = knob(p, 8);
    measure_param = knob(p, 9);
    action = knob(p, 10);
    action_param = knob(p, 11);
    ingress_first = -1;
    ingress_last_seen = -1;
    ingress_taken = 0;
    inflight_peak = sent - completed;
    for (int w = 0; w < WINDOWS; w++) begin
      window_beats[w] = 0;
      window_cycles[w] = 0;
      window_busy[w] = 0;
    end
    for (int tid = 0; tid < 4; tid++) output_done[tid].delete();
    phase_now = p;
    phase_start = cycle;
    phase_live = 1'b1;
  endtask

  task automatic finish_measurement();
    real figure;
    longint first;
    longint last;
    int outputs;
    int strips;
    int cycles;
    int busy;
    int windows;
    case (measure)
      MEASURE_SCATTER: begin
        if (ingress_taken < 2) fail("scatter fill: too few ingress beats to measure");
        figure = real'(ingress_taken - 1) / real'(ingress_last_seen - ingress_first);
        $display("FIGURE scatter_beats_per_cycle %0.3f", figure);
        $display("scatter fill: %0d beats in cycles %0d to %0d", ingress_taken, ingress_first, ingress_last_seen);
      end
      MEASURE_STALL: begin
        strips = 0;
        cycles = 0;
        busy = 0;
        windows = 0;
        for (int w = 0; w < WINDOWS; w++) begin
          first = longint'(w) * STALL_PERIOD + STALL_PERIOD - egress_param + STALL_SETTLE;
          last = longint'(w + 1) * STALL_PERIOD - 1;
          if (window_cycles[w] > 0 && ingress_first >= 0 && ingress_first < first && ingress_last_seen > last) begin
            strips += 2 * window_beats[w];
            cycles += window_cycles[w];
            busy += window_busy[w];
            windows++;
          end
        end
        if (windows == 0) fail("stall: no stall window fell inside the fill");
        if (2 * busy < cycles) fail("stall: the egress had no beat waiting in most stalled cycles, so the array was not held");
        figure = real'(strips) / real'(cycles);
        $display("stall: %0d windows inside the fill, %0d strips per tile in %0d cycles, egress offered in %0d of them",
                 windows, strips, cycles, busy);
        $display("FIGURE fill_strips_per_cycle %0.3f", figure);
        if (figure < real'(measure_param) / 100.0)
          fail($sformatf("stall: fill rate %0.3f strips per cycle per tile is below %0.2f", figure, real'(measure_param) / 100.0));
      end
      MEASURE_MACS: begin
        outputs = output_done[0].size();
        for (int tid = 1; tid < 4; tid++)
          if (output_done[tid].size() < outputs) outputs = output_done[tid].size();
        if (outputs < 2) fail("workload: fewer than two commands completed at egress");
        first = 0;
        last = 0;
        for (int tid = 0; tid < 4; tid++) begin
          if (output_done[tid][0] > first) first = output_done[tid][0];
          if (output_done[tid][outputs - 1] > last) last = output_done[tid][outputs - 1];
        end
        figure = real'(outputs - 1) * real'(measure_param) / real'(last - first);
        $display("workload: %0d commands completed at egress between cycles %0d and %0d", outputs, first, last);
        $display("FIGURE macs_per_cycle %0.2f", figure);
      end
      MEASURE_INFLIGHT: begin
        $display("in flight: peak %0d", inflight_peak);
        if (inflight_peak < measure_param)
          fail($sformatf("in flight: peak of %0d commands with completions held, %0d expected", inflight_peak, measure_param));
      end
      default: ;
    endcase
  endtask

  // STREAMS
  function automatic bit withheld(int mode, int param);
    return mode == RANDOM && int'($urandom_range(99)) < param;
  endfunction

  // Malformed rules for MATMUL, so that the stall check follows only commands that read
  function automatic bit matmul_well_formed(logic [63:0] word);
    return word[1:0] == 2'd1 && word[13:10] != 4'd0 && word[15:14] != 2'd3 && word[42:35] != 8'd0
           && word[42:35] <= 8'd128 && word[17:16] == 2'd0 && word[25:24] == 2'd0 && (!word[43] || word[13:10] == 4'hf);
  endfunction

  task automatic check_result();
    int tid;
    int index;
    logic [271:0] expected;
    tid = int'(m_axis_tid);
    if (result_queue[tid].size() == 0)
      fail($sformatf("egress beat on tid %0d that no command made: tlast %b data %h", tid, m_axis_tlast, m_axis_tdata));
    index = result_queue[tid].pop_front();
    expected = result_table[index];
    if (m_axis_tdata !== expected[255:0] || m_axis_tlast !== expected[256])
      fail($sformatf("egress tid %0d beat %0d: got tlast %b data %h, expected tlast %b data %h",
                     tid, results_seen[tid], m_axis_tlast, m_axis_tdata, expected[256], expected[255:0]));
    results_seen[tid]++;
    if (m_axis_tlast && phase_live) output_done[tid].push_back(cycle - phase_start);
  endtask

  task automatic check_response();
    logic [15:0] word;
    int index;
    bit found;
    word = cmd_rsp_data;
    if (word[15:12] != 4'd0) fail($sformatf("completion %h has bits 15:12 set", word));
    if (word[10]) begin
      found = 0;
      foreach (malformed_list[n]) begin
        if (!found && response_table[malformed_list[n]][15:0] == word) begin
          malformed_list.delete(n);
          found = 1;
        end
      end
      if (!found) fail($sformatf("completion %h (tag %0d, malformed) was not expected", word, word[7:0]));
    end else if (word[9:8] == 2'd0) begin
      if (fill_queue.size() == 0) fail($sformatf("FILL completion %h (tag %0d) was not expected", word, word[7:0]));
      index = fill_queue.pop_front();
      if (response_table[index][15:0] != word)
        fail($sformatf("FILL completion %h (tag %0d), expected %h (tag %0d)", word, word[7:0],
                       response_table[index][15:0], response_table[index][7:0]));
      if (fill_ends.size() == 0 || beats_taken < fill_ends[0])
        fail($sformatf("FILL completion %h (tag %0d) before all of its beats were taken", word, word[7:0]));
      void'(fill_ends.pop_front());
    end else begin
      if (matmul_queue.size() == 0) fail($sformatf("completion %h (tag %0d) was not expected", word, word[7:0]));
      index = matmul_queue.pop_front();
      if (response_table[index][15:0] != word)
        fail($sformatf("MATMUL completion %h (tag %0d), expected %h (tag %0d)", word, word[7:0],
                       response_table[index][15:0], response_table[index][7:0]));
      if (matmul_stalls.size() > 0) begin
        if (matmul_stalls[0] >= 0 && matmul_stalls[0] == stall_since)
          fail($sformatf("MATMUL tag %0d completed inside the egress stall that began at cycle %0d, before it was accepted: the array was not held",
                         word[7:0], stall_since));
        void'(matmul_stalls.pop_front());
      end
    end
    completed++;
  endtask

  function automatic void drop_phase(int p);
    int kept [$];
    command_next = command_last[p] + 1;
    ingress_next = ingress_last[p] + 1;
    command_gap = -1;
    ingress_gap = -1;
    for (int tid = 0; tid < 4; tid++)
      while (result_queue[tid].size() > 0 && int'(result_table[result_queue[tid][0]][271:264]) <= p)
        void'(result_queue[tid].pop_front());
    while (fill_queue.size() > 0 && int'(response_table[fill_queue[0]][23:16]) <= p) void'(fill_queue.pop_front());
    while (matmul_queue.size() > 0 && int'(response_table[matmul_queue[0]][23:16]) <= p) void'(matmul_queue.pop_front());
    foreach (malformed_list[n])
      if (int'(response_table[malformed_list[n]][23:16]) > p) kept.push_back(malformed_list[n]);
    malformed_list = kept;
    sent = 0;
    completed = 0;
    beats_owed = 0;
    beats_taken = 0;
    fill_ends.delete();
    matmul_stalls.delete();
    stall_since = -1;
    order_row = ingress_last[p] + 1;
    order_fill_beats.delete();
    order_beats_left.delete();
    order_broadcast.delete();
    order_beats_accepted = 0;
    order_beats_taken = 0;
    order_beats_completed = 0;
    order_last_armed = 1'b0;
    order_last_broadcast = 1'b0;
    for (int tid = 0; tid < 4; tid++) lane_outputs[tid] = 0;
  endfunction

  always @(posedge clk) begin
    longint offset;
    longint window;
    logic [95:0] command;
    logic [303:0] beat;
    bit offer;

    cycle++;
    offset = egress_offset;

    // outputs held low in core reset
    if (!rst_n && reset_checks) begin
      if (cmd_ready) fail("cmd_ready high during the core reset");
      if (s_axis_tready) fail("s_axis_tready high during the core reset");
      if (cmd_rsp_valid) fail("cmd_rsp_valid high during the core reset");
      if (m_axis_tvalid) fail("m_axis_tvalid high during the core reset");
    end

    // ingress ready only while a FILL waits for data
    if (s_axis_tready && rst_n && beats_owed == 0)
      fail("s_axis_tready high while no FILL waits for data");

    // commands
    if (cmd_valid && cmd_ready) begin
      if (cmd_data[1:0] == 2'd0 && cmd_data[13:10] != 4'd0 && cmd_data[16:15] != 2'd3) begin
        beats_owed += int'(cmd_data[32:25]) + 1;
        fill_ends.push_back(beats_taken + beats_owed);
      end
      if (matmul_well_formed(cmd_data))
        matmul_stalls.push_back(stall_since >= 0 && cycle - stall_since >= HOLD_ONSET ? stall_since : -1);
      if (sent - completed >= INFLIGHT_LIMIT + (cmd_rsp_valid && cmd_rsp_ready ? 1 : 0))
        fail($sformatf("command accepted with %0d already in flight", sent - completed));
      sent++;
      command_next++;
      command_gap = -1;
      last_progress = cycle;
    end

    // ingress
    if (s_axis_tvalid && s_axis_tready) begin
      if (beats_owed == 0) fail("ingress beat taken with no FILL waiting for it");
      beats_owed--;
      beats_taken++;
      ingress_next++;
      ingress_gap = -1;
      last_progress = cycle;
      if (phase_live) begin
        if (ingress_first < 0) ingress_first = cycle - phase_start;
        ingress_last_seen = cycle - phase_start;
        ingress_taken++;
      end
    end

    // egress
    if (rst_n && egress_stalled) begin
      if (!m_axis_tvalid || {m_axis_tid, m_axis_tlast, m_axis_tdata} !== egress_held)
        fail("m_axis changed while a beat waited for m_axis_tready");
    end
    if (m_axis_tvalid && m_axis_tready) begin
      check_result();
      last_progress = cycle;
    end
    egress_stalled = rst_n && m_axis_tvalid && !m_axis_tready;
    egress_held = {m_axis_tid, m_axis_tlast, m_axis_tdata};
    if (!egress_stalled) stall_since = -1;
    else if (stall_since < 0) stall_since = cycle;

    // completions
    if (rst_n && response_stalled) begin
      if (!cmd_rsp_valid || cmd_rsp_data !== response_held)
        fail("cmd_rsp changed while a completion waited for cmd_rsp_ready");
    end
    if (cmd_rsp_valid && cmd_rsp_ready) begin
      check_response();
      last_progress = cycle;
    end
    response_stalled = rst_n && cmd_rsp_valid && !cmd_rsp_ready;
    response_held = cmd_rsp_data;
    if (sent - completed > INFLIGHT_LIMIT) fail($sformatf("%0d commands in flight", sent - completed));
    if (sent - completed > inflight_peak) inflight_peak = sent - completed;

    // stall windows
    if (phase_live && measure == MEASURE_STALL && offset >= 0) begin
      window = offset / STALL_PERIOD;
      if (window < WINDOWS && offset % STALL_PERIOD >= STALL_PERIOD - egress_param + STALL_SETTLE) begin
        window_cycles[window]++;
        if (s_axis_tvalid && s_axis_tready) window_beats[window]++;
        if (m_axis_tvalid) window_busy[window]++;
      end
    end

    if (flush_request) begin
      drop_phase(phase_now);
      flush_request = 1'b0;
      cmd_valid <= 1'b0;
      s_axis_tvalid <= 1'b0;
    end else begin
      // next command
      offer = 1'b0;
      command = '0;
      if (cmd_valid && !cmd_ready) begin
        offer = 1'b1;
        command = {32'd0, cmd_data};
      end else if (phase_live && command_next <= command_last[phase_now]) begin
        command = command_table[command_next];
        if ((!command[64] || completed == sent) && (!command[65] || command_gap >= 0 || cycle == pclk_rise_cycle + 1)) begin
          if (command_gap < 0) command_gap = int'(command[95:80]);
          if (command_gap > 0) command_gap--;
          else if (!withheld(command_mode, command_param)) offer = 1'b1;
        end
      end
      cmd_valid <= offer;
      if (offer) cmd_data <= command[63:0];

      // next ingress beat
      offer = 1'b0;
      beat = '0;
      if (s_axis_tvalid && !s_axis_tready) begin
        offer = 1'b1;
        beat = {47'd0, s_axis_tlast, s_axis_tdata};
      end else if (phase_live && ingress_next <= ingress_last[phase_now]) begin
        beat = ingress_table[ingress_next];
        if (completed >= int'(beat[303:288])) begin
          if (ingress_gap < 0) ingress_gap = int'(beat[287:272]);
          if (ingress_gap > 0) ingress_gap--;
          else if (!withheld(ingress_mode, ingress_param)) offer = 1'b1;
        end
      end
      s_axis_tvalid <= offer;
      if (offer) begin
        s_axis_tdata <= beat[255:0];
        s_axis_tlast <= beat[256];
      end
    end

    // egress and completion readiness for the next cycle
    egress_offset = phase_live ? cycle - phase_start : -1;
    if (!phase_live) m_axis_tready <= 1'b1;
    else case (egress_mode)
      RANDOM: m_axis_tready <= int'($urandom_range(99)) >= egress_param;
      PERIODIC: m_axis_tready <= (cycle - phase_start) % STALL_PERIOD < STALL_PERIOD - egress_param;
      HOLD: m_axis_tready <= cycle - phase_start >= egress_param;
      default: m_axis_tready <= 1'b1;
    endcase
    if (!phase_live) cmd_rsp_ready <= 1'b1;
    else case (response_mode)
      RANDOM: cmd_rsp_ready <= int'($urandom_range(99)) >= response_param;
      PERIODIC: cmd_rsp_ready <= (cycle - phase_start) % STALL_PERIOD < STALL_PERIOD - response_param;
      HOLD: cmd_rsp_ready <= cycle - phase_start >= response_param;
      default: cmd_rsp_ready <= 1'b1;
    endcase

    // watchdog
    if (cycle - last_progress > IDLE_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles; %s", IDLE_LIMIT, pending_summary()));
    if (cycle > CYCLE_LIMIT) fail($sformatf("watchdog: run longer than %0d cycles; %s", CYCLE_LIMIT, pending_summary()));
  end

  // FILL ORDER
  // The ingress ready is a register that promises a free store entry a cycle ahead. A beat taken while
  // every earlier FILL has completed finds both entries free, so when another accepted FILL waits for
  // data, its beat offered right behind is taken in the next cycle. The case marks such beats, and the
  // bench checks that the beat ahead of each mark met the rule, so that no mark can fail by phase.
  // Commands and completions of this cycle are counted after the beat, so the rule sees earlier cycles only.
  always @(posedge clk) begin
    int p;
    bit broadcast;
    order_cycle++;

    if (s_axis_tvalid && s_axis_tready) begin
      p = order_row <= ingress_count ? int'(ingress_table[order_row][271:264]) : 0;
      broadcast = order_broadcast.size() > 0 && order_broadcast[0];
      if (order_broadcast.size() > 0 && !broadcast && order_last_broadcast && order_last_cycle == order_cycle - 1 && p < PHASES)
        unicast_after_broadcast[p]++;
      if (order_row <= ingress_count && ingress_table[order_row][257]) begin
        if (!order_last_armed)
          fail($sformatf("fill order: beat %0d is marked, but the beat ahead of it was taken with a FILL open or no beat owed after it",
                         order_row));
        if (order_last_cycle != order_cycle - 1)
          fail($sformatf("fill order: marked beat %0d was taken %0d cycles after the beat ahead of it, not in the next cycle",
                         order_row, order_cycle - order_last_cycle));
        marked_taken[p]++;
      end
      order_last_armed = order_beats_taken == order_beats_completed && order_beats_accepted > order_beats_taken + 1;
      order_last_broadcast = broadcast;
      order_last_cycle = order_cycle;
      if (order_beats_left.size() > 0) begin
        order_beats_left[0]--;
        if (order_beats_left[0] == 0) begin
          void'(order_beats_left.pop_front());
          void'(order_broadcast.pop_front());
        end
      end
      order_beats_taken++;
      order_row++;
    end

    if (cmd_valid && cmd_ready && cmd_data[1:0] == 2'd0 && cmd_data[13:10] != 4'd0 && cmd_data[16:15] != 2'd3) begin
      order_fill_beats.push_back(int'(cmd_data[32:25]) + 1);
      order_beats_left.push_back(int'(cmd_data[32:25]) + 1);
      order_broadcast.push_back(!cmd_data[14] && $countones(cmd_data[13:10]) > 1);
      order_beats_accepted += int'(cmd_data[32:25]) + 1;
    end
    if (cmd_rsp_valid && cmd_rsp_ready && cmd_rsp_data[10:8] == 3'd0 && order_fill_beats.size() > 0)
      order_beats_completed += order_fill_beats.pop_front();
  end

  task automatic load_marks();
    int p;
    marked_run = 1'b0;
    for (int q = 0; q < PHASES; q++) begin
      marked_total[q] = 0;
      marked_taken[q] = 0;
      unicast_after_broadcast[q] = 0;
    end
    for (int n = 1; n <= ingress_count; n++) begin
      if (ingress_table[n][257]) begin
        p = int'(ingress_table[n][271:264]);
        if (n == 1 || ingress_table[n - 1][271:264] != ingress_table[n][271:264] || p >= phase_count
            || ingress_table[n][303:272] != '0 || knob(p, 4) != ALWAYS)
          fail($sformatf("case tables: marked beat %0d is held, withheld or first in its phase", n));
        marked_total[p]++;
        marked_run = 1'b1;
      end
    end
  endtask

  // RESULT BUFFER BOUND
  // A lane's outputs count from the acceptance of their MATMUL to their last egress beat, so the count
  // bounds from above the output tiles in the lane's result buffer. A split-K output goes to lane 0.
  always @(posedge clk) begin
    if (cmd_valid && cmd_ready && matmul_well_formed(cmd_data)) begin
      if (cmd_data[43]) lane_outputs[0]++;
      else for (int tid = 0; tid < 4; tid++) lane_outputs[tid] += int'(cmd_data[10 + tid]);
    end
    if (m_axis_tvalid && m_axis_tready && m_axis_tlast) lane_outputs[m_axis_tid]--;
    for (int tid = 0; tid < 4; tid++) begin
      if (lane_outputs[tid] > lane_peak[tid]) lane_peak[tid] = lane_outputs[tid];
      if (lane_outputs[tid] > BUFFER_NEAR_FULL)
        fail($sformatf("result buffer %0d: %0d outputs accepted and not sent, above the %0d at which the buffer is near full and holds its tile",
                       tid, lane_outputs[tid], BUFFER_NEAR_FULL));
    end
  end

  // APB
  always @(posedge pclk) begin
    pclk_cycle++;
    pclk_rise_cycle = cycle;
    if (!presetn && reset_checks && apb_pready) fail("apb_pready high during the APB reset");
  end

  always @(negedge presetn) begin
    #0.2;
    if (reset_checks && apb_pready) fail("apb_pready high in the cycle in which presetn fell");
  end

  always @(negedge rst_n) begin
    #(period_ns * 0.1);
    if (reset_checks && (cmd_ready || s_axis_tready || cmd_rsp_valid || m_axis_tvalid))
      fail($sformatf("in the cycle in which rst_n fell: cmd_ready %b s_axis_tready %b cmd_rsp_valid %b m_axis_tvalid %b",
                     cmd_ready, s_axis_tready, cmd_rsp_valid, m_axis_tvalid));
  end

  function automatic string kind(bit write);
    if (write) return "write";
    return "read";
  endfunction

  // One access, started at a pclk rising edge. aborted is set when presetn ends it.
  // Inputs change 1 ns after the edge, because Verilator lets a flop see a nonblocking assignment that a
  // resumed task makes at the same edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits, output bit aborted);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    read_data = '0;
    error = 1'b0;
    waits = 0;
    aborted = 1'b0;
    @(posedge pclk);
    if (!presetn) aborted = 1'b1;
    else begin
      #1.0;
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          read_data = apb_prdata;
          error = apb_pslverr;
          break;
        end
        waits++;
        if (waits > APB_WAIT_LIMIT)
          fail($sformatf("APB %s of %h: no apb_pready in %0d cycles", kind(write), address, APB_WAIT_LIMIT));
      end
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    last_progress = cycle;
  endtask

  function automatic bit is_shift(logic [11:0] address);
    return address >= 12'h100 && address < 12'h200;
  endfunction

  task automatic apb_checked(input int op, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    bit write;
    write = op == APB_WRITE || op == APB_WRITE_ERROR;
    @(posedge pclk);
    apb_access(write, address, data, read_data, error, waits, aborted);
    if (aborted) fail($sformatf("APB access to %h cut by presetn", address));
    case (op)
      APB_WRITE: begin
        if (error) fail($sformatf("APB write of %h to %h: apb_pslverr", data, address));
        if (is_shift(address)) shadow[address[7:2]] = data[4:0];
      end
      APB_READ: begin
        if (error) fail($sformatf("APB read of %h: apb_pslverr", address));
        if (read_data !== data) fail($sformatf("APB read of %h: got %h, expected %h", address, read_data, data));
      end
      default: begin
        if (!error) fail($sformatf("APB %s of unmapped %h: no apb_pslverr", kind(write), address));
        if (waits != 0) fail($sformatf("APB access to unmapped %h took %0d wait cycles", address, waits));
        if (!write && read_data !== '0) fail($sformatf("APB read of unmapped %h gave %h", address, read_data));
      end
    endcase
  endtask

  task automatic run_accesses(int p, int when);
    for (int n = 1; n <= access_count; n++)
      if (int'(access_table[n][63:56]) == p && int'(access_table[n][51:48]) == when)
        apb_checked(int'(access_table[n][47:44]), access_table[n][43:32], access_table[n][31:0]);
  endtask

  // An access tied to a command starts the given number of pclk edges after the command is accepted and
  // must end within TIED_ACCESS_LIMIT clk cycles of it, so that a command accepted after it and reading for
  // longer than that sees the access done.
  task automatic run_tied_accesses(int p);
    longint accepted;
    int index;
    for (int n = 1; n <= access_count; n++) begin
      if (int'(access_table[n][63:56]) == p && int'(access_table[n][51:48]) == AT_COMMAND) begin
        index = int'(access_table[n][79:64]);
        wait (command_next > index);
        accepted = cycle;
        repeat (int'(access_table[n][87:80])) @(posedge pclk);
        apb_checked(int'(access_table[n][47:44]), access_table[n][43:32], access_table[n][31:0]);
        if (cycle - accepted > TIED_ACCESS_LIMIT)
          fail($sformatf("APB access to %h ended %0d cycles after command %0d was accepted, beyond %0d",
                         access_table[n][43:32], cycle - accepted, index, TIED_ACCESS_LIMIT));
      end
    end
    tied_busy = 1'b0;
  endtask

  // RESETS
  task automatic core_reset_fall();
    rst_n = 1'b0;
    for (int n = 0; n < 64; n++) shadow[n] = '0;
  endtask

  // The reset is released the given number of clk cycles, plus nine, after a pclk rising edge. This sets
  // the order of the tiles' fill and read cycles against pclk for the phase that follows.
  task automatic core_reset_idle(int p);
    @(posedge pclk);
    repeat (knob(p, 11) + 1) @(posedge clk);
    #(period_ns * 0.3);
    core_reset_fall();
    repeat (8) @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    repeat (APB_RESET_NEWS + 1) @(posedge pclk);
  endtask

  function automatic bit reset_in_traffic(int p);
    return knob(p, 10) != 0 && knob(p, 10) != ACTION_RESET_IDLE;
  endfunction

  // rst_n falls while a command and a beat are offered and a result beat waits at egress. The moment is
  // chosen with one more output high, so that an output that lags the reset would make a transfer.
  task automatic core_reset_in_traffic(int p);
    longint limit;
    bit offered;
    bit wanted;
    limit = phase_start + action_param + 400;
    forever begin
      @(posedge clk);
      #(period_ns * 0.3);
      offered = cmd_valid && s_axis_tvalid && m_axis_tvalid && cycle - phase_start >= action_param;
      case (action)
        ACTION_RESET_COMMAND: wanted = cmd_ready;
        ACTION_RESET_INGRESS: wanted = s_axis_tready;
        default: wanted = cmd_rsp_valid;
      endcase
      if (offered && wanted) break;
      if (offered && cycle > limit) begin
        $display("core reset: no cycle had the wanted outputs high, so the reset falls in plain traffic");
        break;
      end
      if (cycle > limit + 20000) fail("core reset: traffic never had a command, a beat and a result in flight together");
    end
    $display("core reset falls at cycle %0d of phase %0d with %0d commands in flight, cmd_ready %b s_axis_tready %b cmd_rsp_valid %b",
             cycle - phase_start, p, sent - completed, cmd_ready, s_axis_tready, cmd_rsp_valid);
    core_reset_fall();
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    flush_request = 1'b1;
    repeat (12) @(posedge clk);
    #(period_ns * 0.3);
    phase_live = 1'b0;
    start_phase(p + 1);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  task automatic run_phase(int p, bit started);
    if (!started) begin
      if (knob(p, 10) == ACTION_RESET_IDLE) core_reset_idle(p);
      run_accesses(p, AT_START);
      @(posedge clk);
      #(period_ns * 0.3);
      start_phase(p);
    end
    if (reset_in_traffic(p)) begin
      core_reset_in_traffic(p);
      return;
    end
    tied_busy = 1'b1;
    fork
      run_tied_accesses(p);
    join_none
    while (!phase_done(p) || tied_busy) @(posedge clk);
    finish_measurement();
    phase_live = 1'b0;
    $display("phase %0d done after %0d cycles", p, cycle - phase_start);
    if (marked_run)
      $display("fill order: phase %0d, %0d unicast beats taken in the cycle after a broadcast beat, %0d of %0d marked beats in the cycle after the beat ahead",
               p, unicast_after_broadcast[p], marked_taken[p], marked_total[p]);
    run_accesses(p, AT_END);
  endtask

  // APB RESET SEQUENCES
  task automatic expect_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, input string what);
    bit error;
    bit aborted;
    int waits;
    apb_access(write, address, data, read_data, error, waits, aborted);
    if (aborted) fail($sformatf("%s: APB %s of %h was cut", what, kind(write), address));
    if (error) fail($sformatf("%s: APB %s of %h gave apb_pslverr", what, kind(write), address));
    if (write && is_shift(address)) shadow[address[7:2]] = data[4:0];
  endtask

  // presetn falls 3 ns after the given number of pclk edges of the access, is held three cycles and is
  // released on pclk.
  task automatic apb_cut_by_preset(input bit write, input logic [11:0] address, input logic [31:0] data, input int edges,
                                   output bit done);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    @(posedge pclk);
    fork
      apb_access(write, address, data, read_data, error, waits, aborted);
      begin
        repeat (edges) @(posedge pclk);
        #3.0;
        presetn = 1'b0;
      end
    join
    done = !aborted;
    if (done && error) fail($sformatf("APB access to %h ended with apb_pslverr before presetn fell", address));
    repeat (3) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
  endtask

  task automatic apb_preset_sequence();
    logic [31:0] read_data;
    logic [4:0] previous;
    logic [4:0] wanted;
    int inflight_before;
    bit done;

    // STATUS busy while commands are in flight
    @(posedge pclk);
    inflight_before = sent - completed;
    expect_access(0, 12'h000, 0, read_data, "STATUS in traffic");
    if (inflight_before > 0 && sent - completed > 0 && !read_data[0])
      fail($sformatf("STATUS %h: busy low while commands were in flight", read_data));

    // writes cut at three depths
    for (int depth = 0; depth < 3; depth++) begin
      previous = shadow[40 + depth];
      wanted = previous ^ 5'h15;
      apb_cut_by_preset(1, 12'h100 + 12'(4 * (40 + depth)), {27'h5a5a5a5, wanted}, depth, done);
      expect_access(0, 12'h100 + 12'(4 * (40 + depth)), 0, read_data, "first access after presetn");
      if (read_data !== {27'd0, previous} && read_data !== {27'd0, wanted})
        fail($sformatf("SHIFT[%0d] reads %h after a write of %h cut by presetn; it held %h", 40 + depth, read_data, wanted, previous));
      if (read_data[4:0] == wanted) $display("presetn at depth %0d of a write: the write took effect", depth);
      else $display("presetn at depth %0d of a write: the write was lost", depth);
      @(posedge pclk);
      expect_access(1, 12'h100 + 12'(4 * (40 + depth)), {27'd0, previous ^ 5'h0a}, read_data, "write after presetn");
      repeat (40) @(posedge pclk);
      @(posedge pclk);
      expect_access(0, 12'h100 + 12'(4 * (40 + depth)), 0, read_data, "read back after presetn");
      if (read_data !== {27'd0, shadow[40 + depth]})
        fail($sformatf("SHIFT[%0d] reads %h, expected %h: a write cut by presetn was performed late or twice",
                       40 + depth, read_data, shadow[40 + depth]));
    end

    // reads cut at two depths, then a write in the first cycle after release
    for (int depth = 1; depth < 3; depth++) begin
      apb_cut_by_preset(0, 12'h100 + 12'(4 * (43 + depth)), 0, depth, done);
      expect_access(1, 12'h100 + 12'(4 * (43 + depth)), 32'(depth + 3), read_data, "first access after presetn");
      @(posedge pclk);
      expect_access(0, 12'h100 + 12'(4 * (43 + depth)), 0, read_data, "read back after presetn");
      if (read_data !== 32'(depth + 3)) fail($sformatf("SHIFT[%0d] reads %h, expected %h", 43 + depth, read_data, depth + 3));
    end

    // whole table, for phantom writes
    for (int n = 0; n < 64; n++) begin
      @(posedge pclk);
      expect_access(0, 12'h100 + 12'(4 * n), 0, read_data, "table check");
      if (read_data !== {27'd0, shadow[n]})
        fail($sformatf("SHIFT[%0d] reads %h, expected %h after the presetn cuts", n, read_data, shadow[n]));
    end
  endtask

  // rst_n falls one clk cycle after the APB access phase begins.
  task automatic apb_cut_by_core_reset(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    @(posedge pclk);
    fork
      apb_access(write, address, data, read_data, error, waits, aborted);
      begin
        @(posedge pclk);
        @(posedge clk);
        #(period_ns * 0.3);
        core_reset_fall();
      end
    join
    if (aborted || !error)
      fail($sformatf("APB %s of %h waiting on the core reset ended without apb_pslverr", kind(write), address));
  endtask

  // rst_n is low for three clk cycles from one clk cycle after the access phase begins, so the core is
  // out of reset again before the APB side has seen the reset.
  task automatic apb_cut_by_short_core_reset(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    @(posedge pclk);
    fork
      apb_access(write, address, data, read_data, error, waits, aborted);
      begin
        @(posedge pclk);
        @(posedge clk);
        #(period_ns * 0.3);
        core_reset_fall();
        repeat (3) @(posedge clk);
        #(period_ns * 0.2);
        rst_n = 1'b1;
      end
    join
    if (aborted || !error)
      fail($sformatf("APB %s of %h cut by a core reset of three clk cycles ended without apb_pslverr", kind(write), address));
    repeat (APB_RESET_NEWS + 1) @(posedge pclk);
  endtask

  // The first access starts in the first pclk cycle after rst_n rises. An access that starts within
  // APB_RESET_NEWS pclk cycles of the release may end with apb_pslverr and is then repeated.
  task automatic core_release_then_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                          output logic [31:0] read_data);
    bit error;
    bit aborted;
    int waits;
    longint released;
    longint start;
    repeat (20) @(posedge clk);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    released = pclk_cycle;
    @(posedge pclk);
    forever begin
      #0.5;
      start = pclk_cycle - released;
      apb_access(write, address, data, read_data, error, waits, aborted);
      if (aborted) fail("APB access cut after the core reset");
      if (!error) break;
      if (start > APB_RESET_NEWS)
        fail($sformatf("APB %s of %h that started %0d pclk cycles after rst_n rose ended with apb_pslverr",
                       kind(write), address, start));
      $display("APB access %0d pclk cycles after the core reset: apb_pslverr, repeated", start);
      @(posedge pclk);
    end
    if (write && is_shift(address)) shadow[address[7:2]] = data[4:0];
  endtask

  task automatic apb_core_reset_sequence();
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;

    // core resets shorter than a pclk cycle
    apb_cut_by_short_core_reset(1, 12'h100 + 12'(4 * 53), 32'd21);
    apb_cut_by_short_core_reset(0, 12'h100 + 12'(4 * 54), 0);

    // a write and then an access that starts inside the reset
    apb_cut_by_core_reset(1, 12'h100 + 12'(4 * 50), 32'd17);
    @(posedge pclk);
    apb_access(0, 12'h100 + 12'(4 * 51), 0, read_data, error, waits, aborted);
    if (aborted || !error) fail("APB read that started in the core reset ended without apb_pslverr");
    core_release_then_access(0, 12'h100 + 12'(4 * 50), 0, read_data);
    if (read_data !== '0) fail($sformatf("SHIFT[50] reads %h after the core reset", read_data));

    // a read, then a write as the first access after release
    apb_cut_by_core_reset(0, 12'h100 + 12'(4 * 51), 0);
    core_release_then_access(1, 12'h100 + 12'(4 * 52), 32'd9, read_data);
    @(posedge pclk);
    expect_access(0, 12'h100 + 12'(4 * 52), 0, read_data, "read after the core reset");
    if (read_data !== 32'd9) fail($sformatf("SHIFT[52] reads %h, expected 9", read_data));
    @(posedge pclk);
    expect_access(0, 12'h100 + 12'(4 * 50), 0, read_data, "read after the core reset");
    if (read_data !== '0) fail($sformatf("SHIFT[50] reads %h after the core reset", read_data));
    @(posedge pclk);
    expect_access(0, 12'h000, 0, read_data, "STATUS after the core reset");
    if (read_data !== '0) fail($sformatf("STATUS reads %h after the core reset", read_data));
  endtask

  // MAIN
  initial begin
    int p;
    bit started;
    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    cmd_rsp_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    cycle = 0;
    pclk_cycle = 0;
    pclk_rise_cycle = -2;
    tied_busy = 1'b0;
    last_progress = 0;
    phase_now = 0;
    phase_live = 1'b0;
    phase_start = 0;
    flush_request = 1'b0;
    reset_checks = 1'b0;
    sent = 0;
    completed = 0;
    beats_owed = 0;
    beats_taken = 0;
    stall_since = -1;
    inflight_peak = 0;
    command_next = 1;
    ingress_next = 1;
    command_gap = -1;
    ingress_gap = -1;
    egress_stalled = 1'b0;
    egress_held = '0;
    response_stalled = 1'b0;
    response_held = '0;
    egress_offset = -1;
    measure = 0;
    action = 0;
    egress_mode = ALWAYS;
    egress_param = 0;
    for (int n = 0; n < 64; n++) shadow[n] = '0;
    for (int tid = 0; tid < 4; tid++) results_seen[tid] = 0;
    order_cycle = 0;
    order_row = 1;
    order_beats_accepted = 0;
    order_beats_taken = 0;
    order_beats_completed = 0;
    order_last_cycle = -2;
    order_last_armed = 1'b0;
    order_last_broadcast = 1'b0;
    for (int tid = 0; tid < 4; tid++) begin
      lane_outputs[tid] = 0;
      lane_peak[tid] = 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test)) test = "products";
    load_cases();
    load_marks();

    // reset at power-up, with a falling edge so that the asynchronous resets act at once; outputs are
    // judged from the second pclk edge on
    // A netlist run starts from random register values, and a tile's reset is registered at the top, so
    // the design's assertions are held off until the reset has reached every register.
    $assertoff;
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    $asserton;
    reset_checks = 1'b1;
    repeat (2) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    repeat (20) @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);

    if (test == "apb_reset") begin
      run_phase(0, 0);
      fork
        run_phase(1, 0);
        begin
          wait (phase_live && phase_now == 1);
          apb_preset_sequence();
        end
      join
      apb_core_reset_sequence();
      p = 2;
    end else begin
      p = 0;
    end
    started = 0;
    while (p < phase_count) begin
      run_phase(p, started);
      started = reset_in_traffic(p);
      p++;
    end

    // nothing more may come out
    repeat (300) @(posedge clk);
    if (fill_queue.size() + matmul_queue.size() + malformed_list.size() > 0) fail({"completions missing: ", pending_summary()});
    for (int tid = 0; tid < 4; tid++)
      if (result_queue[tid].size() > 0) fail({"egress beats missing: ", pending_summary()});
    if (marked_taken.sum() != marked_total.sum())
      fail($sformatf("fill order: %0d of %0d marked beats taken", marked_taken.sum(), marked_total.sum()));
    $display("result buffers: peak of %0d/%0d/%0d/%0d outputs accepted and not sent on tid 0 to 3, near full above %0d",
             lane_peak[0], lane_peak[1], lane_peak[2], lane_peak[3], BUFFER_NEAR_FULL);
    $display("run %s: %0d cycles", test, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
