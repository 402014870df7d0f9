// Ghost cancellation over all candidate pairs
//
// The cancel input register takes the 4N station candidates when the lists close, with
// their window reach and weighted coordinates under the settings of that cycle, and
// holds them for the whole crossing, so every later stage reads candidate fields
// straight from it. Eight stages, each behind its own clock gate and loaded once per
// crossing, form the match quality of every pair, the MAX, DIS and PAIR matrices of the
// pair logic, and finally the survivors. We find MAX and PAIR with one max-and-index
// tree per candidate row, because a pair beats all its neighbours exactly when it wins
// both of its rows.

module ghost_cancel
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

  input  logic close_strobe,
  input  logic close_valid,
  input  logic [CROSSING_BITS-1:0] close_crossing,
  input  logic [CANDIDATE_COUNT-1:0] candidate_valid,
  input  logic [CANDIDATE_COUNT-1:0][QUALITY_BITS-1:0] candidate_quality,
  input  logic [CANDIDATE_COUNT-1:0][PHI_BITS-1:0] candidate_phi,
  input  logic [CANDIDATE_COUNT-1:0][ETA_BITS-1:0] candidate_eta,
  input  logic [CANDIDATE_COUNT-1:0][BEND_BITS-1:0] candidate_bend,
  input  logic [CANDIDATE_COUNT-1:0][CHAMBER_BITS-1:0] candidate_chamber,
  input  logic [CANDIDATE_COUNT-1:0][LINK_BITS-1:0] candidate_link,
  input  logic [CANDIDATE_COUNT-1:0][INDEX_BITS-1:0] candidate_index,

  input  logic [PHI_WINDOW_BITS-1:0] phi_window,
  input  logic [ETA_WINDOW_BITS-1:0] eta_window,
  input  logic [WEIGHT_BITS-1:0] phi_weight,
  input  logic [WEIGHT_BITS-1:0] eta_weight,

  output logic [CROSSING_BITS-1:0] held_crossing,
  output logic [CANDIDATE_COUNT-1:0][QUALITY_BITS-1:0] held_quality,
  output logic [CANDIDATE_COUNT-1:0][PHI_BITS-1:0] held_phi,
  output logic [CANDIDATE_COUNT-1:0][ETA_BITS-1:0] held_eta,
  output logic [CANDIDATE_COUNT-1:0][BEND_BITS-1:0] held_bend,
  output logic [CANDIDATE_COUNT-1:0][CHAMBER_BITS-1:0] held_chamber,
  output logic [CANDIDATE_COUNT-1:0][LINK_BITS-1:0] held_link,
  output logic [CANDIDATE_COUNT-1:0][INDEX_BITS-1:0] held_index,
  output logic [PAIR_COUNT-1:0] upper_first,
  output logic [CANDIDATE_COUNT-1:0] survivor,
  output logic survivor_strobe
);

  // Row tree sizes
  localparam int ROW_SLOTS = CANDIDATE_COUNT - 1;
  localparam int FIRST_NODES = (ROW_SLOTS + 3) / 4;
  localparam int SECOND_NODES = (FIRST_NODES + 3) / 4;
  localparam int TREES = 2;

  // Weighted coordinate widths. Inside the windows a weighted difference stays within
  // 3 * 63 for phi and 3 * 31 for eta, so these low bits carry its sign and magnitude.
  localparam int PHI_WEIGHTED_BITS = 9;
  localparam int ETA_WEIGHTED_BITS = 8;
  localparam int SUM_BITS = 9;

  // Pairs are numbered in the order (lower, upper)
  function automatic int pair_index(input int lower, input int upper);
    return lower * CANDIDATE_COUNT - lower * (lower + 1) / 2 + upper - lower - 1;
  endfunction

  function automatic int row_pair(input int row, input int other);
    if (other < row) begin
      return pair_index(other, row);
    end
    return pair_index(row, other);
  endfunction

  // Row slots skip the row's own candidate. Inside row i the pairs (k, i) with k < i
  // come before every pair (i, k) with k > i, and each group runs in the order of k, so
  // the pair order within a row is the order of the other index. A tie therefore goes
  // to the lower slot.
  function automatic int slot_of(input int row, input int other);
    if (other < row) begin
      return other;
    end
    return other - 1;
  endfunction

  function automatic int other_of(input int row, input int slot);
    if (slot < row) begin
      return slot;
    end
    return slot + 1;
  endfunction

  // Four-way maximum as one-hot winner, ties to the earlier input
  function automatic logic [3:0] four_way_wins(
    input logic [MQ_BITS-1:0] first,
    input logic [MQ_BITS-1:0] second,
    input logic [MQ_BITS-1:0] third,
    input logic [MQ_BITS-1:0] fourth
  );
    logic first_over_second;
    logic first_over_third;
    logic first_over_fourth;
    logic second_over_third;
    logic second_over_fourth;
    logic third_over_fourth;
    logic [3:0] wins;

    first_over_second = first >= second;
    first_over_third = first >= third;
    first_over_fourth = first >= fourth;
    second_over_third = second >= third;
    second_over_fourth = second >= fourth;
    third_over_fourth = third >= fourth;

    wins[0] = first_over_second & first_over_third & first_over_fourth;
    wins[1] = !first_over_second & second_over_third & second_over_fourth;
    wins[2] = !first_over_third & !second_over_third & third_over_fourth;
    wins[3] = !first_over_fourth & !second_over_fourth & !third_over_fourth;
    return wins;
  endfunction

  function automatic logic [MQ_BITS-1:0] four_way_select(
    input logic [3:0] wins,
    input logic [MQ_BITS-1:0] first,
    input logic [MQ_BITS-1:0] second,
    input logic [MQ_BITS-1:0] third,
    input logic [MQ_BITS-1:0] fourth
  );
    return ({MQ_BITS{wins[0]}} & first) | ({MQ_BITS{wins[1]}} & second) | ({MQ_BITS{wins[2]}} & third) | ({MQ_BITS{wins[3]}} & fourth);
  endfunction

  // Stage enables. Later stages read the cancel input register and earlier stage
  // registers until the primitives load, so two closes must be at least 11 cycles
  // apart. The timer closes one crossing every 35 cycles.
  logic start;
  logic [9:1] stage_enable;

  assign start = close_strobe & close_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_enable <= '0;
    end else begin
      stage_enable <= {stage_enable[8:1], start};
    end
  end

  assign survivor_strobe = stage_enable[9];

  // Stage clocks
  logic input_clock;
  logic difference_clock;
  logic match_clock;
  logic first_level_clock;
  logic max_clock;
  logic disable_clock;
  logic second_level_clock;
  logic pair_clock;
  logic survivor_clock;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(input_clock)
  );

  clock_gate u_difference_gate (
    .clk(clk),
    .enable(stage_enable[1]),
    .test_enable(scan_en),
    .gated_clk(difference_clock)
  );

  clock_gate u_match_gate (
    .clk(clk),
    .enable(stage_enable[2]),
    .test_enable(scan_en),
    .gated_clk(match_clock)
  );

  clock_gate u_first_level_gate (
    .clk(clk),
    .enable(stage_enable[3]),
    .test_enable(scan_en),
    .gated_clk(first_level_clock)
  );

  clock_gate u_max_gate (
    .clk(clk),
    .enable(stage_enable[4]),
    .test_enable(scan_en),
    .gated_clk(max_clock)
  );

  clock_gate u_disable_gate (
    .clk(clk),
    .enable(stage_enable[5]),
    .test_enable(scan_en),
    .gated_clk(disable_clock)
  );

  clock_gate u_second_level_gate (
    .clk(clk),
    .enable(stage_enable[6]),
    .test_enable(scan_en),
    .gated_clk(second_level_clock)
  );

  clock_gate u_pair_gate (
    .clk(clk),
    .enable(stage_enable[7]),
    .test_enable(scan_en),
    .gated_clk(pair_clock)
  );

  clock_gate u_survivor_gate (
    .clk(clk),
    .enable(stage_enable[8]),
    .test_enable(scan_en),
    .gated_clk(survivor_clock)
  );

  // Window reach and weighted coordinates of each candidate. The weights are applied
  // once per candidate rather than once per pair, because the weight times a difference
  // is the difference of the weighted coordinates.
  logic [PHI_BITS:0] phi_reach [CANDIDATE_COUNT];
  logic [ETA_BITS:0] eta_reach [CANDIDATE_COUNT];
  logic [PHI_WEIGHTED_BITS-1:0] phi_weighted [CANDIDATE_COUNT];
  logic [ETA_WEIGHTED_BITS-1:0] eta_weighted [CANDIDATE_COUNT];

  for (genvar candidate = 0; candidate < CANDIDATE_COUNT; candidate++) begin : candidate_terms
    assign phi_reach[candidate] = (PHI_BITS+1)'(candidate_phi[candidate]) + (PHI_BITS+1)'(phi_window);
    assign eta_reach[candidate] = (ETA_BITS+1)'(candidate_eta[candidate]) + (ETA_BITS+1)'(eta_window);
    assign phi_weighted[candidate] = PHI_WEIGHTED_BITS'(candidate_phi[candidate]) * PHI_WEIGHTED_BITS'(phi_weight);
    assign eta_weighted[candidate] = ETA_WEIGHTED_BITS'(candidate_eta[candidate]) * ETA_WEIGHTED_BITS'(eta_weight);
  end

  // Cancel input register
  logic [CANDIDATE_COUNT-1:0] held_valid;
  logic [PHI_BITS:0] held_phi_reach [CANDIDATE_COUNT];
  logic [ETA_BITS:0] held_eta_reach [CANDIDATE_COUNT];
  logic [PHI_WEIGHTED_BITS-1:0] held_phi_weighted [CANDIDATE_COUNT];
  logic [ETA_WEIGHTED_BITS-1:0] held_eta_weighted [CANDIDATE_COUNT];

  always_ff @(posedge input_clock) begin
    held_crossing <= close_crossing;
    held_valid <= candidate_valid;
    held_quality <= candidate_quality;
    held_phi <= candidate_phi;
    held_eta <= candidate_eta;
    held_bend <= candidate_bend;
    held_chamber <= candidate_chamber;
    held_link <= candidate_link;
    held_index <= candidate_index;
    held_phi_reach <= phi_reach;
    held_eta_reach <= eta_reach;
    held_phi_weighted <= phi_weighted;
    held_eta_weighted <= eta_weighted;
  end

  // Window flags, weighted differences and rank order of each pair
  logic in_window_next [PAIR_COUNT];
  logic [PHI_WEIGHTED_BITS-1:0] phi_step_next [PAIR_COUNT];
  logic [ETA_WEIGHTED_BITS-1:0] eta_step_next [PAIR_COUNT];
  logic [PAIR_COUNT-1:0] upper_first_next;

  for (genvar lower = 0; lower < CANDIDATE_COUNT; lower++) begin : difference_row
    for (genvar upper = lower + 1; upper < CANDIDATE_COUNT; upper++) begin : difference_pair
      localparam int PAIR = pair_index(lower, upper);

      logic phi_close;
      logic eta_close;

      assign phi_close = (PHI_BITS+1)'(held_phi[lower]) <= held_phi_reach[upper] && (PHI_BITS+1)'(held_phi[upper]) <= held_phi_reach[lower];
      assign eta_close = (ETA_BITS+1)'(held_eta[lower]) <= held_eta_reach[upper] && (ETA_BITS+1)'(held_eta[upper]) <= held_eta_reach[lower];

      assign in_window_next[PAIR] = held_valid[lower] & held_valid[upper] & phi_close & eta_close;
      assign phi_step_next[PAIR] = held_phi_weighted[lower] - held_phi_weighted[upper];
      assign eta_step_next[PAIR] = held_eta_weighted[lower] - held_eta_weighted[upper];
      assign upper_first_next[PAIR] = held_quality[upper] > held_quality[lower];
    end
  end

  logic in_window [PAIR_COUNT];
  logic [PHI_WEIGHTED_BITS-1:0] phi_step [PAIR_COUNT];
  logic [ETA_WEIGHTED_BITS-1:0] eta_step [PAIR_COUNT];

  always_ff @(posedge difference_clock) begin
    in_window <= in_window_next;
    phi_step <= phi_step_next;
    eta_step <= eta_step_next;
    upper_first <= upper_first_next;
  end

  // Weighted sum and match quality. A negative difference is taken as its ones'
  // complement, and the missing one goes into the sum. Inside the windows the sum
  // stays below 288, so the clamp at 62 * 4 leaves every matched pair an MQ of at
  // least 1.
  logic [MQ_BITS-1:0] match_quality_next [PAIR_COUNT];

  for (genvar pair = 0; pair < PAIR_COUNT; pair++) begin : pair_quality
    logic phi_negative;
    logic eta_negative;
    logic [PHI_WEIGHTED_BITS-2:0] phi_magnitude;
    logic [ETA_WEIGHTED_BITS-2:0] eta_magnitude;
    logic [SUM_BITS-1:0] weighted_sum;

    assign phi_negative = phi_step[pair][PHI_WEIGHTED_BITS-1];
    assign eta_negative = eta_step[pair][ETA_WEIGHTED_BITS-1];
    assign phi_magnitude = phi_step[pair][PHI_WEIGHTED_BITS-2:0] ^ {(PHI_WEIGHTED_BITS-1){phi_negative}};
    assign eta_magnitude = eta_step[pair][ETA_WEIGHTED_BITS-2:0] ^ {(ETA_WEIGHTED_BITS-1){eta_negative}};
    assign weighted_sum = SUM_BITS'(phi_magnitude) + SUM_BITS'(eta_magnitude) + SUM_BITS'(phi_negative) + SUM_BITS'(eta_negative);

    always_comb begin
      if (!in_window[pair]) begin
        match_quality_next[pair] = '0;
      end else if (weighted_sum >= SUM_BITS'(248)) begin
        match_quality_next[pair] = MQ_BITS'(1);
      end else begin
        match_quality_next[pair] = ~weighted_sum[MQ_BITS+1:2];
      end
    end
  end

  logic [MQ_BITS-1:0] match_quality [PAIR_COUNT];

  always_ff @(posedge match_clock) begin
    match_quality <= match_quality_next;
  end

  // Pair matrices
  logic max_matrix [PAIR_COUNT];
  logic disabled_matrix [PAIR_COUNT];
  logic pair_matrix [PAIR_COUNT];

  // Row tree inputs. The first set of trees sees every pair, the second sees the
  // pairs that are not disabled, and a disabled pair enters it with MQ 0, which no
  // PAIR can have. Slots past the end of a row are 0 and never win.
  logic [MQ_BITS-1:0] leaf [TREES][CANDIDATE_COUNT][4*FIRST_NODES];

  for (genvar row = 0; row < CANDIDATE_COUNT; row++) begin : leaves
    for (genvar slot = 0; slot < 4 * FIRST_NODES; slot++) begin : slot_entry
      if (slot < ROW_SLOTS) begin : used
        localparam int PAIR = row_pair(row, other_of(row, slot));

        assign leaf[0][row][slot] = match_quality[PAIR];
        assign leaf[1][row][slot] = disabled_matrix[PAIR] ? '0 : match_quality[PAIR];
      end else begin : unused
        assign leaf[0][row][slot] = '0;
        assign leaf[1][row][slot] = '0;
      end
    end
  end

  // Row trees. The first level takes one cycle of its own. The second level and the
  // last level follow in the next cycle, where the winning slot is decoded from the
  // level winners without a position multiplexer, and a row whose best MQ is 0 chooses
  // nothing.
  logic [TREES-1:0] level_clock;
  logic [ROW_SLOTS-1:0] choice [TREES][CANDIDATE_COUNT];

  assign level_clock = {second_level_clock, first_level_clock};

  for (genvar tree = 0; tree < TREES; tree++) begin : row_trees
    logic [MQ_BITS-1:0] level_match_next [CANDIDATE_COUNT][FIRST_NODES];
    logic [1:0] level_local_next [CANDIDATE_COUNT][FIRST_NODES];
    logic [MQ_BITS-1:0] level_match [CANDIDATE_COUNT][FIRST_NODES];
    logic [1:0] level_local [CANDIDATE_COUNT][FIRST_NODES];

    for (genvar row = 0; row < CANDIDATE_COUNT; row++) begin : first_level
      for (genvar node = 0; node < FIRST_NODES; node++) begin : first_node
        logic [3:0] wins;

        assign wins = four_way_wins(leaf[tree][row][4*node], leaf[tree][row][4*node+1], leaf[tree][row][4*node+2], leaf[tree][row][4*node+3]);
        assign level_match_next[row][node] = four_way_select(wins, leaf[tree][row][4*node], leaf[tree][row][4*node+1], leaf[tree][row][4*node+2], leaf[tree][row][4*node+3]);
        assign level_local_next[row][node] = {wins[3] | wins[2], wins[3] | wins[1]};
      end
    end

    always_ff @(posedge level_clock[tree]) begin
      level_match <= level_match_next;
      level_local <= level_local_next;
    end

    for (genvar row = 0; row < CANDIDATE_COUNT; row++) begin : last_levels
      logic [MQ_BITS-1:0] second_input [4*SECOND_NODES];
      logic [3:0] second_wins [SECOND_NODES];
      logic [MQ_BITS-1:0] second_best [4];
      logic [3:0] last_wins;

      for (genvar node = 0; node < 4 * SECOND_NODES; node++) begin : second_entry
        if (node < FIRST_NODES) begin : used
          assign second_input[node] = level_match[row][node];
        end else begin : unused
          assign second_input[node] = '0;
        end
      end

      for (genvar node = 0; node < 4; node++) begin : second_node
        if (node < SECOND_NODES) begin : used
          assign second_wins[node] = four_way_wins(second_input[4*node], second_input[4*node+1], second_input[4*node+2], second_input[4*node+3]);
          assign second_best[node] = four_way_select(second_wins[node], second_input[4*node], second_input[4*node+1], second_input[4*node+2], second_input[4*node+3]);
        end else begin : unused
          assign second_best[node] = '0;
        end
      end

      assign last_wins = four_way_wins(second_best[0], second_best[1], second_best[2], second_best[3]);

      for (genvar slot = 0; slot < ROW_SLOTS; slot++) begin : decode
        localparam int NODE = slot / 4;

        assign choice[tree][row][slot] = last_wins[NODE/4] & second_wins[NODE/4][NODE%4] & (level_local[row][NODE] == 2'(slot % 4)) & (level_match[row][NODE] != '0);
      end
    end
  end

  // MAX and PAIR, where each member is the row winner of the other
  logic max_next [PAIR_COUNT];
  logic pair_next [PAIR_COUNT];

  for (genvar lower = 0; lower < CANDIDATE_COUNT; lower++) begin : winner_row
    for (genvar upper = lower + 1; upper < CANDIDATE_COUNT; upper++) begin : winner_pair
      localparam int PAIR = pair_index(lower, upper);
      localparam int LOWER_SLOT = slot_of(lower, upper);
      localparam int UPPER_SLOT = slot_of(upper, lower);

      assign max_next[PAIR] = choice[0][lower][LOWER_SLOT] & choice[0][upper][UPPER_SLOT];
      assign pair_next[PAIR] = choice[1][lower][LOWER_SLOT] & choice[1][upper][UPPER_SLOT];
    end
  end

  always_ff @(posedge max_clock) begin
    max_matrix <= max_next;
  end

  always_ff @(posedge pair_clock) begin
    pair_matrix <= pair_next;
  end

  // Matched flags and DIS. MAX pairs share no candidate, so a pair is disabled when
  // either member is matched and the pair itself is not MAX.
  logic [CANDIDATE_COUNT-1:0] matched;
  logic disabled_next [PAIR_COUNT];

  for (genvar row = 0; row < CANDIDATE_COUNT; row++) begin : match_flag
    logic [ROW_SLOTS-1:0] row_max;

    for (genvar slot = 0; slot < ROW_SLOTS; slot++) begin : entry
      localparam int PAIR = row_pair(row, other_of(row, slot));

      assign row_max[slot] = max_matrix[PAIR];
    end

    assign matched[row] = |row_max;
  end

  for (genvar lower = 0; lower < CANDIDATE_COUNT; lower++) begin : disable_row
    for (genvar upper = lower + 1; upper < CANDIDATE_COUNT; upper++) begin : disable_pair
      localparam int PAIR = pair_index(lower, upper);

      assign disabled_next[PAIR] = (matched[lower] | matched[upper]) & !max_matrix[PAIR];
    end
  end

  always_ff @(posedge disable_clock) begin
    disabled_matrix <= disabled_next;
  end

  // Cancellation. The member of a PAIR that ranks behind the other is cancelled, which
  // is the lower quality, or the higher index on equal quality.
  logic [CANDIDATE_COUNT-1:0] cancelled;

  for (genvar row = 0; row < CANDIDATE_COUNT; row++) begin : cancel
    logic [ROW_SLOTS-1:0] beaten;

    for (genvar slot = 0; slot < ROW_SLOTS; slot++) begin : entry
      localparam int OTHER = other_of(row, slot);
      localparam int PAIR = row_pair(row, OTHER);

      if (OTHER < row) begin : upper_member
        assign beaten[slot] = pair_matrix[PAIR] & !upper_first[PAIR];
      end else begin : lower_member
        assign beaten[slot] = pair_matrix[PAIR] & upper_first[PAIR];
      end
    end

    assign cancelled[row] = |beaten;
  end

  always_ff @(posedge survivor_clock) begin
    survivor <= held_valid & ~cancelled;
  end

endmodule
