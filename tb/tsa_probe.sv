// Monitors bound into the RTL for the bench probe, outside the sign-off bench.

// RESULT BUFFER WATERMARK
module tsa_probe_buffer (
  input logic       clk,
  input logic       rst_n,
  input logic [5:0] tile_count,
  input logic [8:0] stored_words,
  input logic       room,
  input logic       read_grant
);

  int peak = 0;
  int peak_words = 0;
  int held = 0;
  int beats = 0;

  always @(negedge clk) begin
    if (rst_n && int'(tile_count) > peak) peak = int'(tile_count);
    if (rst_n && int'(stored_words) > peak_words) peak_words = int'(stored_words);
    if (rst_n && !room) held++;
    if (rst_n && read_grant) beats++;
  end

  final $display("PROBE buffer %m: peak %0d output tiles, %0d words, %0d cycles held by the watermark, %0d egress beats",
                 peak, peak_words, held, beats);

endmodule

// UNICAST BEAT RIGHT AFTER A BROADCAST BEAT
// Inputs are sampled at the falling edge, because a monitor at the rising
// edge races the design's own registers.
module tsa_probe_router (
  input logic       clk,
  input logic       rst_n,
  input logic       beat_take,
  input logic [3:0] beat_targets,
  input logic [3:0] fill_ready
);

  logic [3:0] previous = 4'd0;

  always @(negedge clk) begin
    if (rst_n && beat_take && $countones(beat_targets) == 1 && $countones(previous) > 1)
      $display("PROBE pair: unicast to %b after a beat to %b, fill_ready %b, target %s", beat_targets, previous,
               fill_ready, (fill_ready & beat_targets) != 4'd0 ? "high" : "low");
    previous = (rst_n && beat_take) ? beat_targets : 4'd0;
  end

endmodule

// FIRST READS HELD BY FILL STRIPS
// A waiting command's first read is held by its fill count in an even cycle without hold in which the
// shadow registers would let it issue. The bank addresses of such a cycle are the read's own, so the read
// meets a strip still in the fill input register or queue when a bank that it would enable has that
// strip's word in the same buffer.
module tsa_probe_wait (
  input logic             clk,
  input logic             reset_n,
  input logic             phase_odd,
  input logic             array_hold,
  input logic             exec_valid,
  input logic             exec_started,
  input logic             shadow_empty,
  input logic [1:0]       uncopied_count,
  input logic [1:0]       exec_fills_ahead,
  input logic             command_taken,
  input logic [1:0]       command_queue_count,
  input logic [2:0]       buffer_read,
  input logic [2:0]       buffer_partial,
  input logic [3:0]       p_bank_read,
  input logic [11:0][7:0] bank_address,
  input logic             fill_input_valid,
  input logic [1:0]       fill_input_buffer,
  input logic [7:0]       fill_input_address,
  input logic [1:0]       fill_queue_count,
  input logic [3:0][2:0]  fill_entry_buffer,
  input logic [3:0][7:0]  fill_entry_address
);

  int held = 0;
  int held_queued = 0;                   // commands that came through the command queue
  int meets = 0;
  int meets_queued = 0;
  bit from_queue = 1'b0;
  bit held_seen = 1'b0;
  bit meet_seen = 1'b0;

  function automatic bit strip_queued(int buffer, logic [7:0] address);
    if (fill_input_valid && int'(fill_input_buffer) == buffer && fill_input_address == address) return 1'b1;
    for (int entry = 0; entry < 3; entry++)
      if (entry < int'(fill_queue_count) && fill_entry_buffer[entry][buffer] && fill_entry_address[entry] == address)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    bit meet;
    if (reset_n && !phase_odd && !array_hold && exec_valid && !exec_started && shadow_empty
        && uncopied_count < 2'd2 && exec_fills_ahead != 2'd0) begin
      meet = 1'b0;
      for (int buffer = 0; buffer < 3; buffer++)
        for (int bank = 0; bank < 4; bank++)
          if (buffer_read[buffer] && (!buffer_partial[buffer] || p_bank_read[bank])
              && strip_queued(buffer, bank_address[4 * buffer + bank]))
            meet = 1'b1;
      if (!held_seen) begin
        held++;
        if (from_queue) held_queued++;
      end
      if (meet && !meet_seen) begin
        meets++;
        if (from_queue) meets_queued++;
      end
      held_seen = 1'b1;
      meet_seen |= meet;
    end
    if (reset_n && command_taken) begin
      from_queue = command_queue_count != 2'd0;
      held_seen = 1'b0;
      meet_seen = 1'b0;
    end
  end

  final $display("PROBE wait %m: %0d first reads held by fill strips, %0d of them reading a queued strip, from the command queue %0d and %0d",
                 held, meets, held_queued, meets_queued);

endmodule

// BANK WRITES AGAINST STRIPS RECEIVED
// Every strip written to the banks must have reached the tile's fill pins since its last reset. The tile
// may still write a strip in the first cycle of its reset, and none after it until a new strip arrives.
module tsa_probe_fill_writes (
  input logic        clk,
  input logic        reset_n,
  input logic        fill_valid,
  input logic [11:0] bank_write
);

  int arrived = 0;                       // since the last reset
  int written = 0;
  int total = 0;
  int unowed = 0;
  int resets = 0;
  longint cycle = 0;
  longint first_unowed = -1;
  bit in_reset = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (!reset_n) begin
      if (in_reset && bank_write != '0) begin
        unowed++;
        if (first_unowed < 0) first_unowed = cycle;
      end
      if (!in_reset) resets++;
      in_reset = 1'b1;
      arrived = 0;
      written = 0;
    end else begin
      in_reset = 1'b0;
      if (bank_write != '0 && written < arrived) begin
        written++;
        total++;
      end else if (bank_write != '0) begin
        unowed++;
        if (first_unowed < 0) first_unowed = cycle;
      end
      if (fill_valid) arrived++;
    end
  end

  final $display("PROBE fill writes %m: %0d strips written, %0d without a strip owed (first in cycle %0d), %0d left unwritten, %0d tile resets",
                 total, unowed, first_unowed, arrived - written, resets);

endmodule

// MATMUL COMPLETION SPACING
// Cycles between the completions of MATMULs of one tile mask, and of split-K MATMULs, in each phase that
// measures MACs or spacing, and the cycles in which each tile's drain_ready pin is low. A completion finds
// its MATMUL by tag, which is unique among the commands in flight.
module tsa_probe_spacing #(
  parameter int MEASURE_MACS = 3,
  parameter int MEASURE_SPACING = 6
) (
  input logic        clk,
  input logic        rst_n,
  input bit          phase_live,
  input int          phase_now,
  input int          measure,
  input logic        cmd_valid,
  input logic        cmd_ready,
  input logic [63:0] cmd_data,
  input logic        cmd_rsp_valid,
  input logic        cmd_rsp_ready,
  input logic [15:0] cmd_rsp_data,
  input logic [3:0]  drain_ready
);

  longint cycle = 0;
  longint phase_start = 0;
  bit measuring = 1'b0;
  int measured_phase = 0;
  logic [4:0] kind_of_tag [256];         // split-K bit and tile mask
  longint completions [logic [4:0]][$];
  logic [4:0] kinds [$];                 // in the order of their first completion
  int held [4];

  function automatic string label(logic [4:0] kind);
    if (kind[4]) return "split-K";
    return $sformatf("mask %b", kind[3:0]);
  endfunction

  function automatic string gap_list(logic [4:0] kind);
    string text;
    if (completions[kind].size() < 2) return "none";
    text = "";
    for (int n = 1; n < completions[kind].size(); n++) begin
      if (n > 1) text = {text, "/"};
      text = {text, $sformatf("%0d", completions[kind][n] - completions[kind][n - 1])};
    end
    return text;
  endfunction

  always @(negedge clk) begin
    cycle++;

    // phase end
    if (measuring && !(phase_live && phase_now == measured_phase)) begin
      foreach (kinds[n])
        $display("PROBE completions: phase %0d, %s, %0d MATMULs, first in cycle %0d of the phase, gaps %s",
                 measured_phase, label(kinds[n]), completions[kinds[n]].size(), completions[kinds[n]][0] - phase_start,
                 gap_list(kinds[n]));
      $display("PROBE drain holds: phase %0d, %0d/%0d/%0d/%0d cycles with drain_ready low on tiles 0 to 3",
               measured_phase, held[0], held[1], held[2], held[3]);
      measuring = 1'b0;
    end
    if (!measuring && phase_live && (measure == MEASURE_MACS || measure == MEASURE_SPACING)) begin
      measuring = 1'b1;
      measured_phase = phase_now;
      phase_start = cycle;
      completions.delete();
      kinds.delete();
      held = '{default: 0};
    end

    // commands and completions
    if (rst_n && cmd_valid && cmd_ready && cmd_data[1:0] == 2'd1)
      kind_of_tag[cmd_data[9:2]] = {cmd_data[43], cmd_data[13:10]};
    if (rst_n && measuring && cmd_rsp_valid && cmd_rsp_ready && cmd_rsp_data[10:8] == 3'b001) begin
      if (!completions.exists(kind_of_tag[cmd_rsp_data[7:0]])) kinds.push_back(kind_of_tag[cmd_rsp_data[7:0]]);
      completions[kind_of_tag[cmd_rsp_data[7:0]]].push_back(cycle);
    end
    for (int tile = 0; tile < 4; tile++)
      if (rst_n && measuring && !drain_ready[tile]) held[tile]++;
  end

endmodule

// STATE THAT A CORE RESET MUST CLEAR
// A tile reset that begins with a read in the array's last stage and ends with that stage's last-strip
// flag set, which the flag keeps through the reset, would leave a result waiting after the reset if the
// stage's valid bit were not cleared. The valid bit is read in the first cycle of the reset, when it
// still holds the read from before the reset, and the flag in the first cycle after it.
module tsa_probe_reset_pipeline (
  input logic clk,
  input logic reset_n,
  input logic stage4_valid,
  input logic stage4_last
);

  int resets = 0;
  int pipeline_resets = 0;               // begun with a read in stage 4, ended at a last strip
  bit in_reset = 1'b0;
  bit begun_valid = 1'b0;

  always @(negedge clk) begin
    if (!reset_n) begin
      if (!in_reset) begin
        resets++;
        begun_valid = stage4_valid;
      end
      in_reset = 1'b1;
    end else begin
      if (in_reset && begun_valid && stage4_last) pipeline_resets++;
      in_reset = 1'b0;
    end
  end

  final $display("PROBE reset pipeline %m: %0d tile resets, %0d of them with a last-strip read in stage 4",
                 resets, pipeline_resets);

endmodule

// An egress reset that begins with the spare entries' read pointer at entry 1, followed by a beat taken
// from a spare entry before the next reset. The write pointer restarts at entry 0, so that beat comes
// out of order unless the reset also clears the read pointer. The pointer is read in the first cycle of
// the reset.
module tsa_probe_reset_spare (
  input logic clk,
  input logic rst_n,
  input logic spare_read,
  input logic take_spare
);

  int resets = 0;
  int pointer_resets = 0;                // begun with the read pointer at entry 1
  int taken_after = 0;                   // of those, followed by a beat from a spare entry
  bit in_reset = 1'b0;
  bit waiting = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      if (!in_reset) begin
        resets++;
        waiting = spare_read;
        if (spare_read) pointer_resets++;
      end
      in_reset = 1'b1;
    end else begin
      if (waiting && take_spare) begin
        taken_after++;
        waiting = 1'b0;
      end
      in_reset = 1'b0;
    end
  end

  final $display("PROBE reset spare %m: %0d egress resets, %0d of them with the read pointer at entry 1, %0d of those followed by a beat from a spare entry",
                 resets, pointer_resets, taken_after);

endmodule

bind tsa_result_fifo tsa_probe_buffer u_probe_buffer (
  .clk          (clk),
  .rst_n        (rst_n),
  .tile_count   (tile_count),
  .stored_words (stored_words),
  .room         (room),
  .read_grant   (read_grant)
);

bind tsa_fill_router tsa_probe_router u_probe_router (
  .clk          (clk),
  .rst_n        (rst_n),
  .beat_take    (beat_take),
  .beat_targets (beat_targets),
  .fill_ready   (fill_ready)
);

bind tsa_tile tsa_probe_wait u_probe_wait (
  .clk                 (clk),
  .reset_n             (reset_n),
  .phase_odd           (u_sequencer.phase_odd),
  .array_hold          (array_hold),
  .exec_valid          (u_sequencer.exec_valid),
  .exec_started        (u_sequencer.exec_started),
  .shadow_empty        (shadow_empty),
  .uncopied_count      (u_sequencer.uncopied_count),
  .exec_fills_ahead    (u_sequencer.exec_fills_ahead),
  .command_taken       (command_taken),
  .command_queue_count (u_command_queue.queue_count),
  .buffer_read         (u_sequencer.buffer_read),
  .buffer_partial      (u_sequencer.buffer_partial),
  .p_bank_read         (u_sequencer.p_bank_read),
  .bank_address        (bank_address),
  .fill_input_valid    (u_fill_queue.input_valid),
  .fill_input_buffer   (u_fill_queue.input_buffer),
  .fill_input_address  (u_fill_queue.input_address),
  .fill_queue_count    (u_fill_queue.queue_count),
  .fill_entry_buffer   (u_fill_queue.entry_buffer),
  .fill_entry_address  (u_fill_queue.entry_address)
);

bind tsa_tile tsa_probe_fill_writes u_probe_fill_writes (
  .clk        (clk),
  .reset_n    (reset_n),
  .fill_valid (fill_valid),
  .bank_write (bank_write)
);

bind tsa_tb tsa_probe_spacing u_probe_spacing (
  .clk           (clk),
  .rst_n         (rst_n),
  .phase_live    (phase_live),
  .phase_now     (phase_now),
  .measure       (measure),
  .cmd_valid     (cmd_valid),
  .cmd_ready     (cmd_ready),
  .cmd_data      (cmd_data),
  .cmd_rsp_valid (cmd_rsp_valid),
  .cmd_rsp_ready (cmd_rsp_ready),
  .cmd_rsp_data  (cmd_rsp_data),
  .drain_ready   ({dut.u_tile3.drain_ready, dut.u_tile2.drain_ready, dut.u_tile1.drain_ready, dut.u_tile0.drain_ready})
);

bind tsa_tile tsa_probe_reset_pipeline u_probe_reset_pipeline (
  .clk          (clk),
  .reset_n      (reset_n),
  .stage4_valid (u_sequencer.stage4_valid),
  .stage4_last  (u_sequencer.stage4_last)
);

bind tsa_egress tsa_probe_reset_spare u_probe_reset_spare (
  .clk        (clk),
  .rst_n      (rst_n),
  .spare_read (spare_read),
  .take_spare (take_spare)
);
