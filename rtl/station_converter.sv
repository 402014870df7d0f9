// Station converter: link readout, global phi and eta lookup, best-N list
//
// In the readout cycle p+2 we take the segment of link 4*STATION + p mod 4, entry p div 4, and
// apply its chamber and upper wire-group bits to the station LUT in cycle p+3. The LUT word is
// registered, then the strip is added to the phi base and the lower wire-group bits to the eta
// base, and the result enters the best-N list at the end of cycle p+7. Lookups hold the SRAM in
// phases 3 to 34, so the register port's LUT accesses take a free cycle in phases 0 to 2.

module station_converter
  import mpu_pkg::*;
#(
  parameter int STATION = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic flush,
  input  logic [5:0] phase,
  input  logic close_strobe,

  input  logic [3:0][63:0] read_segment,
  input  logic [3:0] read_valid,

  input  logic lut_request,
  input  logic lut_write,
  input  logic [7:0] lut_entry,
  input  logic [31:0] lut_write_data,
  output logic lut_done,
  output logic [31:0] lut_read_data,

  output logic [BEST_N-1:0] candidate_valid,
  output logic [BEST_N-1:0][SEG_QUALITY_HI-SEG_QUALITY_LO:0] candidate_quality,
  output logic [BEST_N-1:0][PHI_BITS-1:0] candidate_phi,
  output logic [BEST_N-1:0][ETA_BITS-1:0] candidate_eta,
  output logic [BEST_N-1:0][SEG_BEND_HI-SEG_BEND_LO:0] candidate_bend,
  output logic [BEST_N-1:0][SEG_CHAMBER_HI-SEG_CHAMBER_LO:0] candidate_chamber,
  output logic [BEST_N-1:0][3:0] candidate_link,
  output logic [BEST_N-1:0][2:0] candidate_index
);

  localparam int QUALITY_BITS = SEG_QUALITY_HI - SEG_QUALITY_LO + 1;
  localparam int BEND_BITS = SEG_BEND_HI - SEG_BEND_LO + 1;
  localparam int CHAMBER_BITS = SEG_CHAMBER_HI - SEG_CHAMBER_LO + 1;
  localparam int STRIP_BITS = SEG_STRIP_HI - SEG_STRIP_LO + 1;
  localparam int WIRE_BITS = SEG_WIRE_HI - SEG_WIRE_LO + 1;
  localparam int PAYLOAD_BITS = PHI_BITS + ETA_BITS + BEND_BITS + CHAMBER_BITS + 5;

  // Readout select of the next cycle. It is registered one cycle ahead, one-hot, because the
  // phase arrives late from the timer and the select fans out to every segment bit.
  logic [4:0] next_slot;
  logic [3:0] read_select;
  logic [2:0] read_index;

  assign next_slot = phase[4:0] - 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= '0;
    end else begin
      read_select <= 4'b0001 << next_slot[1:0];
    end
  end

  always_ff @(posedge clk) begin
    read_index <= next_slot[4:2];
  end

  // Readout cycle p+2: pick the link read in phase p
  logic [63:0] selected_segment;
  logic selected_valid;
  logic [1:0] selected_link;

  always_comb begin
    selected_segment = '0;
    for (int link = 0; link < 4; link++) begin
      selected_segment = selected_segment | ({64{read_select[link]}} & read_segment[link]);
    end
  end

  assign selected_valid = |(read_valid & read_select);
  assign selected_link = {read_select[3] | read_select[2], read_select[3] | read_select[1]};

  // Segment register, cycle p+3
  logic segment_valid;
  logic [4:0] segment_slot;
  logic [CHAMBER_BITS-1:0] segment_chamber;
  logic [STRIP_BITS-1:0] segment_strip;
  logic [WIRE_BITS-1:0] segment_wire;
  logic [BEND_BITS-1:0] segment_bend;
  logic [QUALITY_BITS-1:0] segment_quality;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      segment_valid <= 1'b0;
    end else begin
      segment_valid <= selected_valid;
    end
  end

  // Loaded every cycle, which keeps read_valid off a fan-out to every bit. The later
  // stages load on valid segments only.
  always_ff @(posedge clk) begin
    segment_slot <= {read_index, selected_link};
    segment_chamber <= selected_segment[SEG_CHAMBER_HI:SEG_CHAMBER_LO];
    segment_strip <= selected_segment[SEG_STRIP_HI:SEG_STRIP_LO];
    segment_wire <= selected_segment[SEG_WIRE_HI:SEG_WIRE_LO];
    segment_bend <= selected_segment[SEG_BEND_HI:SEG_BEND_LO];
    segment_quality <= selected_segment[SEG_QUALITY_HI:SEG_QUALITY_LO];
  end

  // LUT access port
  logic port_pending;
  logic port_write;
  logic [7:0] port_entry;
  logic [31:0] port_write_data;
  logic port_free_phase;
  logic port_grant;
  logic port_issued;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_pending <= 1'b0;
    end else if (lut_request) begin
      port_pending <= 1'b1;
    end else if (port_grant) begin
      port_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lut_request) begin
      port_write <= lut_write;
      port_entry <= lut_entry;
      port_write_data <= lut_write_data;
    end
  end

  assign port_free_phase = phase <= 6'd2;
  assign port_grant = port_pending && port_free_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_issued <= 1'b0;
      lut_done <= 1'b0;
    end else begin
      port_issued <= port_grant;
      lut_done <= port_issued;
    end
  end

  // Station LUT, addressed in cycle p+3. Reset holds the enable low so that the contents survive.
  logic lut_enable;
  logic [7:0] lut_address;
  logic [31:0] lut_word;

  assign lut_enable = !reset && (segment_valid || port_grant);
  assign lut_address = port_grant ? port_entry : {segment_chamber, segment_wire[WIRE_BITS-1:3]};

  sram_256x32 lut_memory (
    .clk(clk),
    .test_enable(scan_en),
    .chip_enable(lut_enable),
    .write_enable(port_grant && port_write),
    .address(lut_address),
    .write_data(port_write_data),
    .read_data(lut_word)
  );

  // Lookup cycle p+4
  logic lookup_valid;
  logic [4:0] lookup_slot;
  logic [CHAMBER_BITS-1:0] lookup_chamber;
  logic [STRIP_BITS-1:0] lookup_strip;
  logic [2:0] lookup_wire;
  logic [BEND_BITS-1:0] lookup_bend;
  logic [QUALITY_BITS-1:0] lookup_quality;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= segment_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_valid) begin
      lookup_slot <= segment_slot;
      lookup_chamber <= segment_chamber;
      lookup_strip <= segment_strip;
      lookup_wire <= segment_wire[2:0];
      lookup_bend <= segment_bend;
      lookup_quality <= segment_quality;
    end
  end

  // LUT word register, cycle p+5. Bits 11:0 only serve the port, so they load on port accesses alone.
  logic base_valid;
  logic [4:0] base_slot;
  logic [CHAMBER_BITS-1:0] base_chamber;
  logic [STRIP_BITS-1:0] base_strip;
  logic [2:0] base_wire;
  logic [BEND_BITS-1:0] base_bend;
  logic [QUALITY_BITS-1:0] base_quality;
  logic [31:0] base_word;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      base_valid <= 1'b0;
    end else begin
      base_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      base_slot <= lookup_slot;
      base_chamber <= lookup_chamber;
      base_strip <= lookup_strip;
      base_wire <= lookup_wire;
      base_bend <= lookup_bend;
      base_quality <= lookup_quality;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid || port_issued) begin
      base_word[31:12] <= lut_word[31:12];
    end
    if (port_issued) begin
      base_word[11:0] <= lut_word[11:0];
    end
  end

  assign lut_read_data = base_word;

  // Global coordinates, cycle p+6
  logic global_valid;
  logic [4:0] global_slot;
  logic [CHAMBER_BITS-1:0] global_chamber;
  logic [PHI_BITS-1:0] global_phi;
  logic [ETA_BITS-1:0] global_eta;
  logic [BEND_BITS-1:0] global_bend;
  logic [QUALITY_BITS-1:0] global_quality;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      global_valid <= 1'b0;
    end else begin
      global_valid <= base_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (base_valid) begin
      global_slot <= base_slot;
      global_chamber <= base_chamber;
      global_phi <= base_word[LUT_PHI_HI:LUT_PHI_LO] + PHI_BITS'(base_strip);
      global_eta <= base_word[LUT_ETA_HI:LUT_ETA_LO] + ETA_BITS'(base_wire);
      global_bend <= base_bend;
      global_quality <= base_quality;
    end
  end

  // Insertion register, cycle p+7
  logic insert_valid;
  logic [QUALITY_BITS-1:0] insert_quality;
  logic [PAYLOAD_BITS-1:0] insert_payload;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= global_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (global_valid) begin
      insert_quality <= global_quality;
      insert_payload <= {global_phi, global_eta, global_bend, global_chamber, global_slot};
    end
  end

  // Best-N list, read in the close cycle and cleared at its end
  logic [BEST_N-1:0][PAYLOAD_BITS-1:0] candidate_payload;

  best_n_list #(
    .ENTRIES(BEST_N),
    .PAYLOAD_BITS(PAYLOAD_BITS)
  ) candidate_list (
    .clk(clk),
    .reset(reset),
    .clear(close_strobe || flush),
    .insert_valid(insert_valid),
    .insert_quality(insert_quality),
    .insert_payload(insert_payload),
    .entry_valid(candidate_valid),
    .entry_quality(candidate_quality),
    .entry_payload(candidate_payload)
  );

  // Candidate fields. The link's upper bits are the station, shown only for a valid entry.
  always_comb begin
    for (int position = 0; position < BEST_N; position++) begin
      {candidate_phi[position], candidate_eta[position], candidate_bend[position], candidate_chamber[position]} = candidate_payload[position][PAYLOAD_BITS-1:5];
      candidate_link[position] = {candidate_valid[position] ? 2'(STATION) : 2'b00, candidate_payload[position][1:0]};
      candidate_index[position] = candidate_payload[position][4:2];
    end
  end

endmodule
