// =============================================================================
// frame_spacing_monitor.sv : spectrum bank handshake at the power unit
// =============================================================================

`timescale 1ns / 1ps

module frame_spacing_monitor (
  input logic clk,
  input logic rst_n,
  input logic write,
  input logic write_last,
  input logic write_bank,
  input logic spec_release
);

  // ===========================================================================
  // Settings
  // ===========================================================================

  // release_delay makes the monitor see every release that many cycles late,
  // as if the CFAR held a bank longer. The check must then fail.
  // expect_three_ends is the widest span of three frame ends that the run
  // must reach, so that a stimulus that drifts away from the case fails.
  int release_delay = 0;
  int expect_three_ends = 0;

  initial begin
    if (!$value$plusargs("release_delay=%d", release_delay))
      release_delay = 0;
    if (!$value$plusargs("expect_three_ends=%d", expect_three_ends))
      expect_three_ends = 0;
  end

  // ===========================================================================
  // Delayed release
  // ===========================================================================

  longint cycle = 0;
  bit     release_line [$];
  bit     release_seen;

  task automatic next_release();
    release_line.push_back(spec_release);
    release_seen = 1'b0;
    if (release_line.size() > release_delay)
      release_seen = release_line.pop_front();
  endtask

  // ===========================================================================
  // Bank occupancy
  // ===========================================================================

  // The monitor keeps its own copy of which bank holds an unreleased
  // spectrum. Banks fill and empty in the same alternating order, so one
  // pointer names the bank that the next release returns.
  bit     occupied [2];
  bit     read_pointer;
  bit     frame_open;
  bit     early [2];
  longint first_write [2];
  longint last_release [2];
  longint full_since [2];
  longint frame_ends [$];

  int     frames = 0;
  int     violations = 0;
  longint closest_two = -1;
  longint closest_three = -1;
  longint longest_hold = -1;
  longint smallest_margin = 1 << 30;
  longint margin;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_line.delete();
      occupied[0] = 1'b0;
      occupied[1] = 1'b0;
      early[0] = 1'b0;
      early[1] = 1'b0;
      last_release[0] = -1;
      last_release[1] = -1;
      read_pointer = 1'b0;
      frame_open = 1'b0;
      frame_ends.delete();
    end else begin
      cycle++;
      next_release();

      // release of the older bank
      // A release is taken before a write in the same cycle, because the
      // CFAR's last read of the bank comes three cycles before its release.
      if (release_seen) begin
        if (!occupied[read_pointer]) begin
          violations++;
          $display("FRAME-SPACING FAIL: bank %0d released while empty (cycle %0d, %0.3f ns)",
                   read_pointer, cycle, $realtime);
        end
        if (early[read_pointer]) begin
          margin = first_write[read_pointer] - cycle;
          if (margin < smallest_margin)
            smallest_margin = margin;
          $display("FRAME-SPACING FAIL: bank %0d first written %0d cycles before its release (cycle %0d, %0.3f ns)",
                   read_pointer, -margin, cycle, $realtime);
          early[read_pointer] = 1'b0;
        end
        hold_figure(cycle - full_since[read_pointer]);
        occupied[read_pointer] = 1'b0;
        last_release[read_pointer] = cycle;
        read_pointer = ~read_pointer;
      end

      // first write of a frame
      if (write && !frame_open) begin
        frame_open = 1'b1;
        first_write[write_bank] = cycle;
        if (occupied[write_bank]) begin
          violations++;
          early[write_bank] = 1'b1;
          $display("FRAME-SPACING FAIL: frame %0d written into bank %0d before its release (cycle %0d, %0.3f ns)",
                   frames + 1, write_bank, cycle, $realtime);
        end else if (last_release[write_bank] >= 0) begin
          margin = cycle - last_release[write_bank];
          if (margin < smallest_margin)
            smallest_margin = margin;
        end
      end

      // frame end
      if (write && write_last) begin
        if (occupied[write_bank]) begin
          violations++;
          $display("FRAME-SPACING FAIL: frame %0d completed in bank %0d before its release (cycle %0d, %0.3f ns)",
                   frames + 1, write_bank, cycle, $realtime);
        end
        frames++;
        frame_open = 1'b0;
        occupied[write_bank] = 1'b1;
        full_since[write_bank] = cycle;
        frame_ends.push_back(cycle);
        if (frame_ends.size() > 3)
          void'(frame_ends.pop_front());
        if (frame_ends.size() >= 2)
          span_figure(closest_two, frame_ends[frame_ends.size() - 1] - frame_ends[frame_ends.size() - 2]);
        if (frame_ends.size() == 3)
          span_figure(closest_three, frame_ends[2] - frame_ends[0]);
      end
    end
  end

  function automatic void span_figure(ref longint figure, input longint span);
    if (figure < 0 || span < figure)
      figure = span;
  endfunction

  function automatic void hold_figure(input longint hold);
    if (hold > longest_hold)
      longest_hold = hold;
  endfunction

  // ===========================================================================
  // Summary
  // ===========================================================================

  final begin
    $display("frame spacing: %0d frames, closest two frame ends %0d cycles, closest three %0d cycles",
             frames, closest_two, closest_three);
    $display("frame spacing: bank held from frame end to release at most %0d cycles, first write at least %0d cycles after the release%s",
             longest_hold, smallest_margin, (release_delay > 0) ? $sformatf(" (releases seen %0d cycles late)", release_delay) : "");
    if (frames < 3)
      $display("FRAME-SPACING FAIL: only %0d frames reached the power unit", frames);
    else if (expect_three_ends > 0 && closest_three > expect_three_ends)
      $display("FRAME-SPACING FAIL: the closest three frame ends are %0d cycles apart, the run must reach %0d",
               closest_three, expect_three_ends);
    else if (violations > 0)
      $display("FRAME-SPACING FAIL: %0d writes into an unreleased bank", violations);
    else
      $display("FRAME-SPACING PASS");
  end

endmodule

bind rve_power frame_spacing_monitor u_frame_spacing_monitor (
  .clk          (clk),
  .rst_n        (rst_n),
  .write        (write),
  .write_last   (write_last),
  .write_bank   (write_bank),
  .spec_release (spec_release)
);
