// The unpacker registers one link at the port, checks each frame's header against the
// window and the slot table, and assembles segments for the alignment buffer. The
// header checks finish one cycle after the header word, before any segment can be
// written, and the CRC word decides the commit in the cycle it sits in the input
// register, so a commit just before a release is always seen by that release.
// A start-of-frame word that finds the link masked opens no frame, so the rest of
// that frame finds nothing open and is dropped.
module link_unpacker
  import mpu_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic [15:0] link_data,
  input  logic link_valid,
  input  logic link_sof,
  input  logic masked,
  input  logic [11:0] crossing,
  input  logic [3:0] sequence_number,
  input  logic [3:0] depth,
  input  logic release_strobe,
  input  logic flush,
  input  logic locked,
  input  logic [15:0] slot_committed,
  output logic write_valid,
  output logic [6:0] write_address,
  output logic [63:SEG_QUALITY_LO] write_data,
  output logic commit_request,
  output logic [3:0] commit_slot,
  output logic [3:0] commit_segments,
  output logic [6:0] error_event,
  output logic commit_strobe,
  output logic [3:0] commit_count
);

  localparam logic [1:0] STATION = 2'(LINK / LINKS_PER_STATION);
  localparam logic [3:0] AGE_LIMIT = 4'd15;

  // Input registers
  logic [15:0] word;
  logic word_valid;
  logic word_sof;

  always_ff @(posedge clk) begin
    word <= link_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_sof <= 1'b0;
    end else begin
      word_valid <= link_valid;
      word_sof <= link_sof;
    end
  end

  // Frame state
  logic header_pending;
  logic frame_open;
  logic count_bad;
  logic window_bad;
  logic [3:0] frame_slot;
  logic [3:0] frame_count;
  logic [3:0] frame_age;
  logic frame_late;
  logic station_bad;
  logic [3:0] segment_index;
  logic [1:0] word_index;
  logic [15:0] crc;
  logic [15:0] segment_high;
  logic [15:0] segment_middle;
  logic [31:SEG_QUALITY_LO] segment_low;

  // Word kinds
  // Words are ignored while the timer is unlocked, because the crossing count means
  // nothing until the first link_bc0.
  logic word_taken;
  logic header_word;
  logic body_word;

  assign word_taken = word_valid && locked;
  assign header_word = word_taken && word_sof;
  assign body_word = word_taken && !word_sof;

  // Header decode
  // The age is (crossing - frame crossing) mod 3564. Both candidates, with and without
  // the orbit added, are formed and checked against the depth side by side, so that the
  // sign of the difference only selects at the end.
  logic [3:0] header_count;
  logic [11:0] header_crossing;
  logic [12:0] crossing_ahead;
  logic [12:0] difference;
  logic [12:0] wrapped;
  logic behind;
  logic [3:0] age;
  logic in_window;
  logic [3:0] header_slot;

  assign header_count = word[3:0];
  assign header_crossing = word[15:4];
  assign crossing_ahead = {1'b0, crossing} + 13'(ORBIT);
  assign difference = {1'b0, crossing} - {1'b0, header_crossing};
  assign wrapped = crossing_ahead - {1'b0, header_crossing};
  assign behind = difference[12];
  assign age = behind ? wrapped[3:0] : difference[3:0];
  assign in_window = behind ? wrapped[12:4] == 9'd0 && wrapped[3:0] < depth : difference[11:4] == 8'd0 && difference[3:0] < depth;
  assign header_slot = sequence_number - age;

  // Header checks, second cycle
  logic duplicate;
  logic header_pass;
  logic frame_active;

  assign duplicate = slot_committed[frame_slot];
  assign header_pass = header_pending && !count_bad && !window_bad && !duplicate;
  assign frame_active = (frame_open || header_pass) && !flush;

  // Lateness
  logic [3:0] age_now;
  logic late_now;

  assign age_now = release_strobe && frame_age != AGE_LIMIT ? frame_age + 4'd1 : frame_age;
  assign late_now = frame_late || (release_strobe && age_now >= depth);

  // CRC word
  logic crc_position;
  logic crc_word;
  logic crc_match;
  logic segment_word;

  assign crc_position = segment_index == frame_count;
  assign crc_word = body_word && frame_active && crc_position;
  assign crc_match = word == crc;
  assign segment_word = body_word && (frame_open || header_pending) && !crc_position;

  // Commit to the slot table
  assign commit_request = crc_word && crc_match && !late_now && !station_bad;
  assign commit_slot = frame_slot;
  assign commit_segments = frame_count;

  // Frame control
  always_ff @(posedge clk) begin
    if (reset) begin
      header_pending <= 1'b0;
      frame_open <= 1'b0;
      segment_index <= 4'd0;
      word_index <= 2'd0;
    end else begin
      header_pending <= header_word && !masked;
      frame_open <= frame_active && !header_word && !crc_word;
      if (header_word) begin
        segment_index <= 4'd0;
        word_index <= 2'd0;
      end else if (segment_word) begin
        word_index <= word_index + 2'd1;
        if (word_index == 2'd3) begin
          segment_index <= segment_index + 4'd1;
        end
      end
    end
  end

  // Header capture
  always_ff @(posedge clk) begin
    if (header_word) begin
      count_bad <= header_count > 4'(MAX_SEGMENTS);
      window_bad <= header_crossing >= 12'(ORBIT) || !in_window;
      frame_slot <= header_slot;
      frame_count <= header_count;
      frame_age <= age;
      frame_late <= 1'b0;
      station_bad <= 1'b0;
    end else begin
      frame_age <= age_now;
      frame_late <= late_now;
      if (segment_word && word_index == 2'd0 && word[15:14] != STATION) begin
        station_bad <= 1'b1;
      end
    end
  end

  // CRC over header and segment words
  always_ff @(posedge clk) begin
    if (header_word) begin
      crc <= crc_update(CRC_SEED, word);
    end else if (segment_word) begin
      crc <= crc_update(crc, word);
    end
  end

  // Segment assembly
  always_ff @(posedge clk) begin
    if (segment_word && word_index == 2'd0) begin
      segment_high <= word;
    end
    if (segment_word && word_index == 2'd1) begin
      segment_middle <= word;
    end
    if (segment_word && word_index == 2'd2) begin
      segment_low <= word[15:SEG_QUALITY_LO - 16];
    end
  end

  // Segment write
  // The last word only carries reserved bits, so the write goes out in its own cycle
  // from registers.
  assign write_valid = segment_word && frame_open && !flush && word_index == 2'd3;
  assign write_address = {frame_slot, segment_index[2:0]};
  assign write_data = {segment_high, segment_middle, segment_low};

  // Events
  logic [6:0] event_now;

  always_comb begin
    event_now = '0;
    event_now[ERR_COUNT] = header_pending && count_bad;
    event_now[ERR_WINDOW] = header_pending && !count_bad && window_bad;
    event_now[ERR_DUPLICATE] = header_pending && !count_bad && !window_bad && duplicate;
    event_now[ERR_SOF] = header_word && frame_active;
    event_now[ERR_CRC] = crc_word && !crc_match;
    event_now[ERR_LATE] = crc_word && crc_match && late_now;
    event_now[ERR_STATION] = crc_word && crc_match && !late_now && station_bad;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_event <= '0;
      commit_strobe <= 1'b0;
      commit_count <= 4'd0;
    end else begin
      error_event <= event_now;
      commit_strobe <= commit_request;
      commit_count <= commit_request ? frame_count : 4'd0;
    end
  end

  // CRC-16, polynomial 0x1021, one 16-bit word per cycle, most significant bit first
  function automatic logic [15:0] crc_update(input logic [15:0] state, input logic [15:0] data);
    logic [15:0] mix;
    logic [15:0] next;
    mix = state ^ data;
    next[0] = mix[0] ^ mix[4] ^ mix[8] ^ mix[11] ^ mix[12];
    next[1] = mix[1] ^ mix[5] ^ mix[9] ^ mix[12] ^ mix[13];
    next[2] = mix[2] ^ mix[6] ^ mix[10] ^ mix[13] ^ mix[14];
    next[3] = mix[3] ^ mix[7] ^ mix[11] ^ mix[14] ^ mix[15];
    next[4] = mix[4] ^ mix[8] ^ mix[12] ^ mix[15];
    next[5] = mix[0] ^ mix[4] ^ mix[5] ^ mix[8] ^ mix[9] ^ mix[11] ^ mix[12] ^ mix[13];
    next[6] = mix[1] ^ mix[5] ^ mix[6] ^ mix[9] ^ mix[10] ^ mix[12] ^ mix[13] ^ mix[14];
    next[7] = mix[2] ^ mix[6] ^ mix[7] ^ mix[10] ^ mix[11] ^ mix[13] ^ mix[14] ^ mix[15];
    next[8] = mix[3] ^ mix[7] ^ mix[8] ^ mix[11] ^ mix[12] ^ mix[14] ^ mix[15];
    next[9] = mix[4] ^ mix[8] ^ mix[9] ^ mix[12] ^ mix[13] ^ mix[15];
    next[10] = mix[5] ^ mix[9] ^ mix[10] ^ mix[13] ^ mix[14];
    next[11] = mix[6] ^ mix[10] ^ mix[11] ^ mix[14] ^ mix[15];
    next[12] = mix[0] ^ mix[4] ^ mix[7] ^ mix[8] ^ mix[15];
    next[13] = mix[1] ^ mix[5] ^ mix[8] ^ mix[9];
    next[14] = mix[2] ^ mix[6] ^ mix[9] ^ mix[10];
    next[15] = mix[3] ^ mix[7] ^ mix[10] ^ mix[11];
    return next;
  endfunction

endmodule
