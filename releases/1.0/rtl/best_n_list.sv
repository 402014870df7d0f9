// Best-N candidate list of one station
//
// The list holds its entries sorted by quality, best at position 0, and takes one insertion
// per cycle. Every entry compares the new quality with its own in parallel: entries of equal
// or higher quality stay, the first entry below them takes the new segment, the rest shift
// down by one and the last falls out. A clear empties the list, and an empty position reads
// as all zeros.

module best_n_list
  import mpu_pkg::*;
#(
  parameter int ENTRIES = BEST_N,
  parameter int PAYLOAD_BITS = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic clear,

  input  logic insert_valid,
  input  logic [SEG_QUALITY_HI-SEG_QUALITY_LO:0] insert_quality,
  input  logic [PAYLOAD_BITS-1:0] insert_payload,

  output logic [ENTRIES-1:0] entry_valid,
  output logic [ENTRIES-1:0][SEG_QUALITY_HI-SEG_QUALITY_LO:0] entry_quality,
  output logic [ENTRIES-1:0][PAYLOAD_BITS-1:0] entry_payload
);

  localparam int QUALITY_BITS = SEG_QUALITY_HI - SEG_QUALITY_LO + 1;

  // Entries that stay ahead of the new segment
  logic [ENTRIES-1:0] ahead;

  always_comb begin
    for (int position = 0; position < ENTRIES; position++) begin
      ahead[position] = entry_valid[position] && entry_quality[position] >= insert_quality;
    end
  end

  // Neighbour above each position
  logic [ENTRIES-1:0] above_ahead;
  logic [ENTRIES-1:0] above_valid;
  logic [ENTRIES-1:0][QUALITY_BITS-1:0] above_quality;
  logic [ENTRIES-1:0][PAYLOAD_BITS-1:0] above_payload;

  assign above_ahead = {ahead[ENTRIES-2:0], 1'b1};
  assign above_valid = {entry_valid[ENTRIES-2:0], 1'b0};
  assign above_quality = {entry_quality[ENTRIES-2:0], QUALITY_BITS'(0)};
  assign above_payload = {entry_payload[ENTRIES-2:0], PAYLOAD_BITS'(0)};

  // Entry selects. The list stays sorted with its valid entries on top, so the ahead flags
  // form a thermometer and an entry whose neighbour falls behind falls behind as well.
  logic [ENTRIES-1:0] take_new;
  logic [ENTRIES-1:0] take_above;

  assign take_new = {ENTRIES{insert_valid}} & above_ahead & ~ahead;
  assign take_above = {ENTRIES{insert_valid}} & ~above_ahead;

  // Compare and shift
  always_ff @(posedge clk) begin
    for (int position = 0; position < ENTRIES; position++) begin
      if (reset || clear) begin
        entry_valid[position] <= 1'b0;
        entry_quality[position] <= '0;
        entry_payload[position] <= '0;
      end else if (take_new[position]) begin
        entry_valid[position] <= 1'b1;
        entry_quality[position] <= insert_quality;
        entry_payload[position] <= insert_payload;
      end else if (take_above[position]) begin
        entry_valid[position] <= above_valid[position];
        entry_quality[position] <= above_quality[position];
        entry_payload[position] <= above_payload[position];
      end
    end
  end

endmodule
