// Rank order of the survivors and the primitive output registers
//
// Each survivor's output position is the number of survivors ranked ahead of it, by
// higher quality or by lower index on equal quality. The first stage counts them in
// groups, the second adds the counts and selects the survivor of each of the 16
// slots, and the output multiplexers read the candidate fields straight from the
// cancel input register. The three stages load once per crossing, each behind its own
// clock gate.

module rank_sorter
  import mpu_pkg::*;
#(
  parameter int LIST_LENGTH = BEST_N,
  localparam int CANDIDATE_COUNT = STATIONS * LIST_LENGTH,
  localparam int PAIR_COUNT = CANDIDATE_COUNT * (CANDIDATE_COUNT - 1) / 2,
  localparam int QUALITY_BITS = PRIM_QUALITY_HI - PRIM_QUALITY_LO + 1,
  localparam int BEND_BITS = PRIM_BEND_HI - PRIM_BEND_LO + 1,
  localparam int CHAMBER_BITS = PRIM_CHAMBER_HI - PRIM_CHAMBER_LO + 1,
  localparam int LINK_BITS = PRIM_LINK_HI - PRIM_LINK_LO + 1,
  localparam int INDEX_BITS = PRIM_INDEX_HI - PRIM_INDEX_LO + 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic survivor_strobe,
  input  logic [CANDIDATE_COUNT-1:0] survivor,
  input  logic [PAIR_COUNT-1:0] upper_first,
  input  logic [CROSSING_BITS-1:0] held_crossing,
  input  logic [CANDIDATE_COUNT-1:0][QUALITY_BITS-1:0] held_quality,
  input  logic [CANDIDATE_COUNT-1:0][PHI_BITS-1:0] held_phi,
  input  logic [CANDIDATE_COUNT-1:0][ETA_BITS-1:0] held_eta,
  input  logic [CANDIDATE_COUNT-1:0][BEND_BITS-1:0] held_bend,
  input  logic [CANDIDATE_COUNT-1:0][CHAMBER_BITS-1:0] held_chamber,
  input  logic [CANDIDATE_COUNT-1:0][LINK_BITS-1:0] held_link,
  input  logic [CANDIDATE_COUNT-1:0][INDEX_BITS-1:0] held_index,

  output logic [SLOTS_OUT*PRIM_BITS-1:0] prim_data,
  output logic prim_valid,
  output logic [CROSSING_BITS-1:0] prim_crossing
);

  localparam int ROW_SLOTS = CANDIDATE_COUNT - 1;
  localparam int GROUPS = (ROW_SLOTS + 6) / 7;
  localparam int GROUP_COUNT_BITS = 3;
  localparam int COUNT_BITS = 5;
  localparam int STATION_BITS = PRIM_STATION_HI - PRIM_STATION_LO + 1;

  function automatic int pair_index(input int lower, input int upper);
    return lower * CANDIDATE_COUNT - lower * (lower + 1) / 2 + upper - lower - 1;
  endfunction

  // Stage enables
  logic select_enable;
  logic output_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_enable <= 1'b0;
      output_enable <= 1'b0;
      prim_valid <= 1'b0;
    end else begin
      select_enable <= survivor_strobe;
      output_enable <= select_enable;
      prim_valid <= output_enable;
    end
  end

  // Stage clocks. The output registers also take the clock in reset, because their
  // reset is synchronous.
  logic count_clock;
  logic select_clock;
  logic output_clock;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(survivor_strobe),
    .test_enable(scan_en),
    .gated_clk(count_clock)
  );

  clock_gate u_select_gate (
    .clk(clk),
    .enable(select_enable),
    .test_enable(scan_en),
    .gated_clk(select_clock)
  );

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable | reset),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  // Survivors ahead of each candidate, counted over groups of the other candidates.
  // Groups of four to seven keep every bit of a count in use.
  logic [GROUP_COUNT_BITS-1:0] ahead_next [CANDIDATE_COUNT][GROUPS];

  for (genvar candidate = 0; candidate < CANDIDATE_COUNT; candidate++) begin : count
    logic [ROW_SLOTS-1:0] other_ahead;

    for (genvar slot = 0; slot < ROW_SLOTS; slot++) begin : slot_entry
      localparam int OTHER = slot < candidate ? slot : slot + 1;

      if (OTHER < candidate) begin : lower_other
        localparam int PAIR = pair_index(OTHER, candidate);

        assign other_ahead[slot] = survivor[OTHER] & !upper_first[PAIR];
      end else begin : upper_other
        localparam int PAIR = pair_index(candidate, OTHER);

        assign other_ahead[slot] = survivor[OTHER] & upper_first[PAIR];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : group_count
      always_comb begin
        ahead_next[candidate][group] = '0;
        for (int slot = 0; slot < ROW_SLOTS; slot++) begin
          if (slot * GROUPS / ROW_SLOTS == group) begin
            ahead_next[candidate][group] = ahead_next[candidate][group] + GROUP_COUNT_BITS'(other_ahead[slot]);
          end
        end
      end
    end
  end

  logic [GROUP_COUNT_BITS-1:0] ahead [CANDIDATE_COUNT][GROUPS];

  always_ff @(posedge count_clock) begin
    ahead <= ahead_next;
  end

  // Positions and slot select. Survivors at position 16 and above are dropped.
  logic [CANDIDATE_COUNT-1:0] slot_select_next [SLOTS_OUT];

  for (genvar candidate = 0; candidate < CANDIDATE_COUNT; candidate++) begin : place
    logic [COUNT_BITS-1:0] position;

    always_comb begin
      position = '0;
      for (int group = 0; group < GROUPS; group++) begin
        position = position + COUNT_BITS'(ahead[candidate][group]);
      end
    end

    for (genvar slot = 0; slot < SLOTS_OUT; slot++) begin : slot_entry
      assign slot_select_next[slot][candidate] = survivor[candidate] & (position == COUNT_BITS'(slot));
    end
  end

  logic [CANDIDATE_COUNT-1:0] slot_select [SLOTS_OUT];

  always_ff @(posedge select_clock) begin
    slot_select <= slot_select_next;
  end

  // Primitive of each candidate
  logic [PRIM_BITS-1:0] candidate_primitive [CANDIDATE_COUNT];

  for (genvar candidate = 0; candidate < CANDIDATE_COUNT; candidate++) begin : primitive_fields
    assign candidate_primitive[candidate][PRIM_VALID] = 1'b1;
    assign candidate_primitive[candidate][PRIM_QUALITY_HI:PRIM_QUALITY_LO] = held_quality[candidate];
    assign candidate_primitive[candidate][PRIM_PHI_HI:PRIM_PHI_LO] = held_phi[candidate];
    assign candidate_primitive[candidate][PRIM_ETA_HI:PRIM_ETA_LO] = held_eta[candidate];
    assign candidate_primitive[candidate][PRIM_BEND_HI:PRIM_BEND_LO] = held_bend[candidate];
    assign candidate_primitive[candidate][PRIM_STATION_HI:PRIM_STATION_LO] = STATION_BITS'(candidate / LIST_LENGTH);
    assign candidate_primitive[candidate][PRIM_CHAMBER_HI:PRIM_CHAMBER_LO] = held_chamber[candidate];
    assign candidate_primitive[candidate][PRIM_LINK_HI:PRIM_LINK_LO] = held_link[candidate];
    assign candidate_primitive[candidate][PRIM_INDEX_HI:PRIM_INDEX_LO] = held_index[candidate];
  end

  // Output multiplexers
  logic [SLOTS_OUT-1:0][PRIM_BITS-1:0] slot_data;

  for (genvar slot = 0; slot < SLOTS_OUT; slot++) begin : output_select
    always_comb begin
      slot_data[slot] = '0;
      for (int candidate = 0; candidate < CANDIDATE_COUNT; candidate++) begin
        if (slot_select[slot][candidate]) begin
          slot_data[slot] = slot_data[slot] | candidate_primitive[candidate];
        end
      end
    end
  end

  // Primitive registers
  always_ff @(posedge output_clock) begin
    if (reset) begin
      prim_data <= '0;
      prim_crossing <= '0;
    end else begin
      prim_data <= slot_data;
      prim_crossing <= held_crossing;
    end
  end

endmodule
