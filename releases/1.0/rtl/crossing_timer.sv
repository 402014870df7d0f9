// The timer counts phases 0 to 34, crossings 0 to 3563 and a free-running 4-bit
// sequence number that steps at every phase 0. The first link_bc0 after reset locks
// it. A later link_bc0 that disagrees is counted, and it moves the count only when it
// is seen again at the same offset one orbit later. Releases are suppressed while
// unlocked and for 16 releases (HOLDOFF_RELEASES) after a lock, a relock or a change
// of depth.
module crossing_timer
  import mpu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic bc0_in,
  input  logic [3:0] depth_setting,
  output logic [5:0] phase,
  output logic [11:0] crossing,
  output logic [3:0] sequence_number,
  output logic [3:0] depth,
  output logic [3:0] release_slot,
  output logic [15:0] stale_slots,
  output logic release_strobe,
  output logic flush,
  output logic close_strobe,
  output logic close_valid,
  output logic [11:0] close_crossing,
  output logic locked,
  output logic suppressing,
  output logic bc0_error
);

  localparam logic [5:0] LAST_PHASE = 6'(PHASES - 1);
  localparam logic [11:0] LAST_CROSSING = 12'(ORBIT - 1);
  localparam logic [5:0] CLOSE_PHASE = 6'd4;
  localparam logic [4:0] HOLDOFF = 5'(HOLDOFF_RELEASES);

  logic bc0_seen;
  logic lock_seen;
  logic pending_valid;
  logic [5:0] pending_phase;
  logic [11:0] pending_crossing;
  logic [4:0] holdoff;
  logic [11:0] release_crossing;

  // Next count
  logic last_phase;
  logic last_crossing;
  logic [5:0] phase_next;
  logic [11:0] crossing_next;

  assign last_phase = phase == LAST_PHASE;
  assign last_crossing = crossing == LAST_CROSSING;
  assign phase_next = last_phase ? 6'd0 : phase + 6'd1;
  assign crossing_next = !last_phase ? crossing : last_crossing ? 12'd0 : crossing + 12'd1;

  // Lock and relock
  // The lock decision takes link_bc0 straight from the port, so that the cycle in which
  // it sits in its input register is already phase 0 of crossing 0. The pending offset
  // is kept as the count of the cycle in which link_bc0 was at the port, so the compare
  // works on registers alone and settles before the port input arrives.
  logic relock_match;
  logic lock_load;
  logic crossing_start;

  assign relock_match = pending_valid && phase == pending_phase && crossing == pending_crossing;
  assign lock_load = bc0_in && (!locked || relock_match);
  assign crossing_start = lock_load || last_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 6'd0;
      crossing <= 12'd0;
      sequence_number <= 4'd0;
      depth <= DEPTH_RESET;
      release_strobe <= 1'b1;
      close_strobe <= 1'b0;
      locked <= 1'b0;
      flush <= 1'b0;
      lock_seen <= 1'b0;
      bc0_seen <= 1'b0;
    end else begin
      phase <= lock_load ? 6'd0 : phase_next;
      crossing <= lock_load ? 12'd0 : crossing_next;
      if (crossing_start) begin
        sequence_number <= sequence_number + 4'd1;
        depth <= depth_setting;
      end
      release_strobe <= crossing_start;
      close_strobe <= !lock_load && phase_next == CLOSE_PHASE;
      locked <= locked || lock_load;
      flush <= lock_load && locked;
      lock_seen <= lock_load;
      bc0_seen <= bc0_in;
    end
  end

  // Disagreeing link_bc0
  // One cycle after the port, the count shows the port phase and crossing of that
  // link_bc0. The count one step back is the offset kept for the relock compare.
  logic count_at_zero;
  logic disagree;
  logic [5:0] previous_phase;
  logic [11:0] previous_crossing;

  assign count_at_zero = phase == 6'd0 && crossing == 12'd0;
  assign disagree = bc0_seen && !lock_seen && !count_at_zero;
  assign previous_phase = phase == 6'd0 ? LAST_PHASE : phase - 6'd1;
  assign previous_crossing = phase != 6'd0 ? crossing : crossing == 12'd0 ? LAST_CROSSING : crossing - 12'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      bc0_error <= 1'b0;
    end else begin
      bc0_error <= disagree;
      if (bc0_seen) begin
        pending_valid <= disagree;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (disagree) begin
      pending_phase <= previous_phase;
      pending_crossing <= previous_crossing;
    end
  end

  // Released slot and stale slots
  // Every release follows a crossing start, which steps the sequence number and loads
  // the depth from depth_setting. We form the next release's slot and stale mask one
  // cycle ahead from those same values, so that the sixteen alignment buffers get them
  // from registers instead of a subtract and compare after a long broadcast.
  logic [3:0] sequence_ahead;

  assign sequence_ahead = sequence_number + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_slot <= 4'd0 - DEPTH_RESET;
      for (int slot = 0; slot < SEQUENCE_SLOTS; slot++) begin
        stale_slots[slot] <= 4'(4'd0 - 4'(slot)) >= DEPTH_RESET;
      end
    end else begin
      release_slot <= sequence_ahead - depth_setting;
      for (int slot = 0; slot < SEQUENCE_SLOTS; slot++) begin
        stale_slots[slot] <= 4'(sequence_ahead - 4'(slot)) >= depth_setting;
      end
    end
  end

  // Release suppression
  logic holdoff_start;
  logic [4:0] holdoff_now;
  logic suppress_now;

  assign holdoff_start = lock_load || depth_setting != depth;
  assign holdoff_now = holdoff_start ? HOLDOFF : holdoff;
  assign suppress_now = !(locked || lock_load) || holdoff_now != 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff <= 5'd0;
      suppressing <= 1'b1;
    end else if (crossing_start) begin
      holdoff <= holdoff_now == 5'd0 ? 5'd0 : holdoff_now - 5'd1;
      suppressing <= suppress_now;
    end
  end

  // Released crossing number
  logic [12:0] release_difference;
  logic [12:0] release_wrapped;

  assign release_difference = {1'b0, crossing} - {9'd0, depth};
  assign release_wrapped = release_difference + 13'(ORBIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      release_crossing <= 12'd0;
    end else if (release_strobe) begin
      release_crossing <= release_difference[12] ? release_wrapped[11:0] : release_difference[11:0];
    end
  end

  // List close of the previous release
  // A relock invalidates the release whose readout it cut short, because the lists
  // that it was filling are flushed.
  always_ff @(posedge clk) begin
    if (reset) begin
      close_valid <= 1'b0;
      close_crossing <= 12'd0;
    end else if (crossing_start) begin
      close_valid <= !suppressing;
      close_crossing <= release_crossing;
    end else if (flush) begin
      close_valid <= 1'b0;
    end
  end

endmodule
