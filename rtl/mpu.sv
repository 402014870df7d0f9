// Muon trigger primitive unpacker and ghost-cancel sorter, top level
//
// Sixteen links feed their unpackers and alignment buffers, the crossing timer releases one
// crossing every 35 cycles to the four station converters, and the ghost-cancel network
// and rank sorter send out sixteen primitives per crossing. The register port runs on the
// fabric clock and reaches the core-domain registers and LUTs through the bridge.

module mpu
  import mpu_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic [LINKS*WORD_BITS-1:0] link_data,
  input  logic [LINKS-1:0] link_valid,
  input  logic [LINKS-1:0] link_sof,
  input  logic link_bc0,

  output logic [SLOTS_OUT*PRIM_BITS-1:0] prim_data,
  output logic prim_valid,
  output logic [CROSSING_BITS-1:0] prim_crossing,

  input  logic ahb_hclk,
  input  logic ahb_hresetn,
  input  logic ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int QUALITY_BITS = SEG_QUALITY_HI - SEG_QUALITY_LO + 1;
  localparam int BEND_BITS = SEG_BEND_HI - SEG_BEND_LO + 1;
  localparam int CHAMBER_BITS = SEG_CHAMBER_HI - SEG_CHAMBER_LO + 1;
  localparam int PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic core_reset;
  logic fabric_reset;
  logic core_in_reset;

  reset_sync core_reset_sync (
    .clk(clk_core),
    .reset_n_in(rst_core_n),
    .scan_mode(scan_mode),
    .reset(core_reset)
  );

  // The fabric reset is released synchronously by the bus, so it needs no synchronizer
  assign fabric_reset = !ahb_hresetn;

  reset_flag core_reset_flag (
    .clk(ahb_hclk),
    .reset_n_in(rst_core_n),
    .flag(core_in_reset)
  );

  // Crossing timer
  logic [5:0] phase;
  logic [CROSSING_BITS-1:0] crossing;
  logic [3:0] sequence_number;
  logic [3:0] release_slot;
  logic [15:0] stale_slots;
  logic [3:0] depth;
  logic [3:0] depth_setting;
  logic release_strobe;
  logic flush;
  logic close_strobe;
  logic close_valid;
  logic [CROSSING_BITS-1:0] close_crossing;
  logic locked;
  logic suppressing;
  logic bc0_error;

  crossing_timer timer (
    .clk(clk_core),
    .reset(core_reset),
    .bc0_in(link_bc0),
    .depth_setting(depth_setting),
    .phase(phase),
    .crossing(crossing),
    .sequence_number(sequence_number),
    .depth(depth),
    .release_slot(release_slot),
    .stale_slots(stale_slots),
    .release_strobe(release_strobe),
    .flush(flush),
    .close_strobe(close_strobe),
    .close_valid(close_valid),
    .close_crossing(close_crossing),
    .locked(locked),
    .suppressing(suppressing),
    .bc0_error(bc0_error)
  );

  // Links
  logic [LINKS-1:0][6:0] error_event;
  logic [LINKS-1:0] commit_strobe;
  logic [LINKS-1:0][3:0] commit_count;
  logic [LINKS-1:0][63:0] read_segment;
  logic [LINKS-1:0] read_valid;
  logic [LINKS-1:0] link_mask;

  for (genvar link = 0; link < LINKS; link++) begin : links
    logic write_valid;
    logic [6:0] write_address;
    logic [63:SEG_QUALITY_LO] write_data;
    logic commit_request;
    logic [3:0] commit_slot;
    logic [3:0] commit_segments;
    logic [SEQUENCE_SLOTS-1:0] slot_committed;

    link_unpacker #(
      .LINK(link)
    ) unpacker (
      .clk(clk_core),
      .reset(core_reset),
      .link_data(link_data[link*WORD_BITS +: WORD_BITS]),
      .link_valid(link_valid[link]),
      .link_sof(link_sof[link]),
      .masked(link_mask[link]),
      .crossing(crossing),
      .sequence_number(sequence_number),
      .depth(depth),
      .release_strobe(release_strobe),
      .flush(flush),
      .locked(locked),
      .slot_committed(slot_committed),
      .write_valid(write_valid),
      .write_address(write_address),
      .write_data(write_data),
      .commit_request(commit_request),
      .commit_slot(commit_slot),
      .commit_segments(commit_segments),
      .error_event(error_event[link]),
      .commit_strobe(commit_strobe[link]),
      .commit_count(commit_count[link])
    );

    align_buffer #(
      .LINK(link)
    ) buffer (
      .clk(clk_core),
      .reset(core_reset),
      .scan_en(scan_en),
      .phase(phase),
      .release_slot(release_slot),
      .stale_slots(stale_slots),
      .release_strobe(release_strobe),
      .flush(flush),
      .write_valid(write_valid),
      .write_address(write_address),
      .write_data(write_data),
      .commit_request(commit_request),
      .commit_slot(commit_slot),
      .commit_segments(commit_segments),
      .slot_committed(slot_committed),
      .read_segment(read_segment[link]),
      .read_valid(read_valid[link])
    );
  end

  // Stations
  logic [STATIONS-1:0] lut_request;
  logic lut_write;
  logic [7:0] lut_entry;
  logic [31:0] lut_write_data;
  logic [STATIONS-1:0] lut_done;
  logic [STATIONS-1:0][31:0] lut_read_data;

  logic [STATIONS-1:0][BEST_N-1:0] candidate_valid;
  logic [STATIONS-1:0][BEST_N-1:0][QUALITY_BITS-1:0] candidate_quality;
  logic [STATIONS-1:0][BEST_N-1:0][PHI_BITS-1:0] candidate_phi;
  logic [STATIONS-1:0][BEST_N-1:0][ETA_BITS-1:0] candidate_eta;
  logic [STATIONS-1:0][BEST_N-1:0][BEND_BITS-1:0] candidate_bend;
  logic [STATIONS-1:0][BEST_N-1:0][CHAMBER_BITS-1:0] candidate_chamber;
  logic [STATIONS-1:0][BEST_N-1:0][3:0] candidate_link;
  logic [STATIONS-1:0][BEST_N-1:0][2:0] candidate_index;

  for (genvar station = 0; station < STATIONS; station++) begin : stations
    station_converter #(
      .STATION(station)
    ) converter (
      .clk(clk_core),
      .reset(core_reset),
      .scan_en(scan_en),
      .flush(flush),
      .phase(phase),
      .close_strobe(close_strobe),
      .read_segment(read_segment[station*LINKS_PER_STATION +: LINKS_PER_STATION]),
      .read_valid(read_valid[station*LINKS_PER_STATION +: LINKS_PER_STATION]),
      .lut_request(lut_request[station]),
      .lut_write(lut_write),
      .lut_entry(lut_entry),
      .lut_write_data(lut_write_data),
      .lut_done(lut_done[station]),
      .lut_read_data(lut_read_data[station]),
      .candidate_valid(candidate_valid[station]),
      .candidate_quality(candidate_quality[station]),
      .candidate_phi(candidate_phi[station]),
      .candidate_eta(candidate_eta[station]),
      .candidate_bend(candidate_bend[station]),
      .candidate_chamber(candidate_chamber[station]),
      .candidate_link(candidate_link[station]),
      .candidate_index(candidate_index[station])
    );
  end

  // Ghost cancel and sort, candidates indexed station * BEST_N + position
  logic [PHI_WINDOW_BITS-1:0] phi_window;
  logic [ETA_WINDOW_BITS-1:0] eta_window;
  logic [WEIGHT_BITS-1:0] phi_weight;
  logic [WEIGHT_BITS-1:0] eta_weight;

  logic [CROSSING_BITS-1:0] held_crossing;
  logic [CANDIDATES-1:0][QUALITY_BITS-1:0] held_quality;
  logic [CANDIDATES-1:0][PHI_BITS-1:0] held_phi;
  logic [CANDIDATES-1:0][ETA_BITS-1:0] held_eta;
  logic [CANDIDATES-1:0][BEND_BITS-1:0] held_bend;
  logic [CANDIDATES-1:0][CHAMBER_BITS-1:0] held_chamber;
  logic [CANDIDATES-1:0][3:0] held_link;
  logic [CANDIDATES-1:0][2:0] held_index;
  logic [PAIRS-1:0] upper_first;
  logic [CANDIDATES-1:0] survivor;
  logic survivor_strobe;

  ghost_cancel cancel (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .close_strobe(close_strobe),
    .close_valid(close_valid),
    .close_crossing(close_crossing),
    .candidate_valid(candidate_valid),
    .candidate_quality(candidate_quality),
    .candidate_phi(candidate_phi),
    .candidate_eta(candidate_eta),
    .candidate_bend(candidate_bend),
    .candidate_chamber(candidate_chamber),
    .candidate_link(candidate_link),
    .candidate_index(candidate_index),
    .phi_window(phi_window),
    .eta_window(eta_window),
    .phi_weight(phi_weight),
    .eta_weight(eta_weight),
    .held_crossing(held_crossing),
    .held_quality(held_quality),
    .held_phi(held_phi),
    .held_eta(held_eta),
    .held_bend(held_bend),
    .held_chamber(held_chamber),
    .held_link(held_link),
    .held_index(held_index),
    .upper_first(upper_first),
    .survivor(survivor),
    .survivor_strobe(survivor_strobe)
  );

  rank_sorter sorter (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .survivor_strobe(survivor_strobe),
    .survivor(survivor),
    .upper_first(upper_first),
    .held_crossing(held_crossing),
    .held_quality(held_quality),
    .held_phi(held_phi),
    .held_eta(held_eta),
    .held_bend(held_bend),
    .held_chamber(held_chamber),
    .held_link(held_link),
    .held_index(held_index),
    .prim_data(prim_data),
    .prim_valid(prim_valid),
    .prim_crossing(prim_crossing)
  );

  // Register port
  logic fabric_start;
  logic fabric_abort;
  logic fabric_write;
  logic [10:0] fabric_address;
  logic [31:0] fabric_write_data;
  logic fabric_done;
  logic [31:0] fabric_read_data;

  logic access_request;
  logic access_write;
  logic [10:0] access_address;
  logic [31:0] access_write_data;
  logic access_done;
  logic [31:0] access_read_data;

  ahb_slave slave (
    .clk(ahb_hclk),
    .reset(fabric_reset),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .core_in_reset(core_in_reset),
    .access_start(fabric_start),
    .access_abort(fabric_abort),
    .access_write(fabric_write),
    .access_address(fabric_address),
    .access_write_data(fabric_write_data),
    .access_done(fabric_done),
    .access_read_data(fabric_read_data)
  );

  reg_bridge bridge (
    .fabric_clock(ahb_hclk),
    .fabric_reset(fabric_reset),
    .fabric_in_reset_flag(core_in_reset),
    .fabric_start(fabric_start),
    .fabric_abort(fabric_abort),
    .fabric_write(fabric_write),
    .fabric_address(fabric_address),
    .fabric_write_data(fabric_write_data),
    .fabric_done(fabric_done),
    .fabric_read_data(fabric_read_data),
    .core_clock(clk_core),
    .core_reset(core_reset),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data)
  );

  csr registers (
    .clk(clk_core),
    .reset(core_reset),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .lut_request(lut_request),
    .lut_write(lut_write),
    .lut_entry(lut_entry),
    .lut_write_data(lut_write_data),
    .lut_done(lut_done),
    .lut_read_data(lut_read_data),
    .locked(locked),
    .suppressing(suppressing),
    .bc0_error(bc0_error),
    .error_event(error_event),
    .commit_strobe(commit_strobe),
    .commit_count(commit_count),
    .depth_setting(depth_setting),
    .phi_window(phi_window),
    .eta_window(eta_window),
    .phi_weight(phi_weight),
    .eta_weight(eta_weight),
    .link_mask(link_mask)
  );

endmodule
