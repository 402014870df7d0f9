// The alignment buffer keeps one link's 16 crossings of up to 8 segments in a 128x64
// SRAM at address slot * 8 + entry, with a committed flag and a segment count per slot.
// In phase 0 it copies the released slot's count into the readout count register and
// clears every slot whose age is the depth or more. The SRAM is single port, so the
// readout takes it every fourth cycle and a segment write that meets a read waits one
// cycle in the hold register.
module align_buffer
  import mpu_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [5:0] phase,
  input  logic [3:0] release_slot,
  input  logic [15:0] stale_slots,
  input  logic release_strobe,
  input  logic flush,
  input  logic write_valid,
  input  logic [6:0] write_address,
  input  logic [63:SEG_QUALITY_LO] write_data,
  input  logic commit_request,
  input  logic [3:0] commit_slot,
  input  logic [3:0] commit_segments,
  output logic [15:0] slot_committed,
  output logic [63:0] read_segment,
  output logic read_valid
);

  localparam logic [1:0] READ_LANE = 2'(LINK % LINKS_PER_STATION);

  // Slot table
  // Counts are only read through the committed flag, so they need no clear.
  logic [3:0] slot_count [SEQUENCE_SLOTS];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SEQUENCE_SLOTS; slot++) begin
      if (reset || flush || (release_strobe && stale_slots[slot])) begin
        slot_committed[slot] <= 1'b0;
      end else if (commit_request && commit_slot == 4'(slot)) begin
        slot_committed[slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SEQUENCE_SLOTS; slot++) begin
      if (commit_request && commit_slot == 4'(slot)) begin
        slot_count[slot] <= commit_segments;
      end
    end
  end

  // Readout count and slot
  logic [3:0] readout_count;
  logic [3:0] readout_slot;
  logic [3:0] read_slot;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      readout_count <= 4'd0;
    end else if (release_strobe) begin
      readout_count <= slot_committed[release_slot] ? slot_count[release_slot] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_strobe) begin
      readout_slot <= release_slot;
    end
  end

  assign read_slot = release_strobe ? release_slot : readout_slot;

  // Read schedule
  // A held write always drains in the next cycle. The only read that can meet it is
  // the phase 0 read of a relock, whose readout count is flushed anyway, so that read
  // is dropped.
  logic hold_valid;
  logic read_cycle;
  logic read_issue;

  assign read_cycle = !phase[5] && phase[1:0] == READ_LANE;
  assign read_issue = read_cycle && !hold_valid;

  // Hold register
  logic [6:0] hold_address;
  logic [63:SEG_QUALITY_LO] hold_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= write_valid && read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && read_issue) begin
      hold_address <= write_address;
      hold_data <= write_data;
    end
  end

  // SRAM port
  // The chip enable is gated with reset itself so that it is low from the first
  // cycle of a core reset.
  logic sram_enable;
  logic sram_write;
  logic [6:0] sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  assign sram_enable = !reset && (read_issue || hold_valid || write_valid);
  assign sram_write = !read_issue && (hold_valid || write_valid);
  assign sram_address = read_issue ? {read_slot, phase[4:2]} : hold_valid ? hold_address : write_address;
  assign sram_write_data = {hold_valid ? hold_data : write_data, (SEG_QUALITY_LO)'(0)};

  sram_128x64 u_sram (
    .clk(clk),
    .test_enable(scan_en),
    .chip_enable(sram_enable),
    .write_enable(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // Readout registers
  logic read_issued;
  logic [2:0] read_entry;
  logic entry_valid;
  logic [63:SEG_QUALITY_LO] read_bits;

  assign entry_valid = read_issued && {1'b0, read_entry} < readout_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_issued <= read_issue;
      read_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= phase[4:2];
    if (entry_valid) begin
      read_bits <= sram_read_data[63:SEG_QUALITY_LO];
    end
  end

  assign read_segment = {read_bits, (SEG_QUALITY_LO)'(0)};

endmodule
