// Core-domain registers, event counters and LUT access
//
// The bridge hands us one access at a time. A register access is done in the next cycle,
// and a LUT access goes to the station named by address bits 11:10 and is done when that
// station answers. Error events of all links are added up in a pipeline stage before they
// reach the counters, and a write to a counter clears it, dropping what arrives with it.

module csr
  import mpu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic access_request,
  input  logic access_write,
  input  logic [10:0] access_address,
  input  logic [31:0] access_write_data,
  output logic access_done,
  output logic [31:0] access_read_data,

  output logic [STATIONS-1:0] lut_request,
  output logic lut_write,
  output logic [7:0] lut_entry,
  output logic [31:0] lut_write_data,
  input  logic [STATIONS-1:0] lut_done,
  input  logic [STATIONS-1:0][31:0] lut_read_data,

  input  logic locked,
  input  logic suppressing,
  input  logic bc0_error,
  input  logic [LINKS-1:0][6:0] error_event,
  input  logic [LINKS-1:0] commit_strobe,
  input  logic [LINKS-1:0][3:0] commit_count,

  output logic [3:0] depth_setting,
  output logic [PHI_WINDOW_BITS-1:0] phi_window,
  output logic [ETA_WINDOW_BITS-1:0] eta_window,
  output logic [WEIGHT_BITS-1:0] phi_weight,
  output logic [WEIGHT_BITS-1:0] eta_weight
);

  localparam int COUNTER_BITS = 16;

  // Word address decode, partial because the slave refuses unmapped addresses
  logic lut_access;
  logic register_access;
  logic register_write;
  logic segments_page;
  logic error_page;
  logic [1:0] station;

  assign lut_access = access_address[10];
  assign register_access = access_request && !lut_access;
  assign register_write = register_access && access_write;
  assign segments_page = access_address[4];
  assign error_page = !access_address[4] && access_address[3];
  assign station = access_address[9:8];

  // Configuration registers
  always_ff @(posedge clk) begin
    if (reset) begin
      depth_setting <= DEPTH_RESET;
      phi_window <= PHI_WINDOW_RESET;
      eta_window <= ETA_WINDOW_RESET;
      phi_weight <= PHI_WEIGHT_RESET;
      eta_weight <= ETA_WEIGHT_RESET;
    end else if (register_write && !segments_page && !error_page) begin
      case (access_address[2:0])
        ADDR_DEPTH[4:2]: begin
          depth_setting <= access_write_data[3:0];
        end
        ADDR_WINDOW[4:2]: begin
          phi_window <= access_write_data[PHI_WINDOW_BITS-1:0];
          eta_window <= access_write_data[ETA_WINDOW_BITS+7:8];
        end
        ADDR_WEIGHT[4:2]: begin
          phi_weight <= access_write_data[WEIGHT_BITS-1:0];
          eta_weight <= access_write_data[WEIGHT_BITS+7:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Events of one type over all links, as an adder tree
  logic [ERR_STATION:0][7:0][1:0] pair_sum;
  logic [ERR_STATION:0][3:0][2:0] quad_sum;
  logic [ERR_STATION:0][1:0][3:0] octet_sum;
  logic [ERR_TYPES-1:0][4:0] event_sum;

  always_comb begin
    for (int type_index = 0; type_index <= ERR_STATION; type_index++) begin
      for (int i = 0; i < 8; i++) begin
        pair_sum[type_index][i] = error_event[2*i][type_index] + error_event[2*i+1][type_index];
      end
      for (int i = 0; i < 4; i++) begin
        quad_sum[type_index][i] = pair_sum[type_index][2*i] + pair_sum[type_index][2*i+1];
      end
      for (int i = 0; i < 2; i++) begin
        octet_sum[type_index][i] = quad_sum[type_index][2*i] + quad_sum[type_index][2*i+1];
      end
      event_sum[type_index] = octet_sum[type_index][0] + octet_sum[type_index][1];
    end
    event_sum[ERR_BC0] = {4'd0, bc0_error};
  end

  logic [ERR_TYPES-1:0][4:0] event_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_count <= '0;
    end else begin
      event_count <= event_sum;
    end
  end

  // Error counters, saturating
  logic [ERR_TYPES-1:0][COUNTER_BITS-1:0] error_counter;
  logic [ERR_TYPES-1:0][COUNTER_BITS:0] error_total;
  logic [ERR_TYPES-1:0] error_clear;

  always_comb begin
    for (int type_index = 0; type_index < ERR_TYPES; type_index++) begin
      error_total[type_index] = error_counter[type_index] + (COUNTER_BITS+1)'(event_count[type_index]);
      error_clear[type_index] = register_write && error_page && access_address[2:0] == 3'(type_index);
    end
  end

  always_ff @(posedge clk) begin
    for (int type_index = 0; type_index < ERR_TYPES; type_index++) begin
      if (reset || error_clear[type_index]) begin
        error_counter[type_index] <= '0;
      end else if (error_total[type_index][COUNTER_BITS]) begin
        error_counter[type_index] <= '1;
      end else begin
        error_counter[type_index] <= error_total[type_index][COUNTER_BITS-1:0];
      end
    end
  end

  // Committed segment counters, wrapping
  logic [LINKS-1:0][COUNTER_BITS-1:0] segment_counter;

  always_ff @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (reset) begin
        segment_counter[link] <= '0;
      end else if (register_write && segments_page && access_address[3:0] == 4'(link)) begin
        segment_counter[link] <= '0;
      end else if (commit_strobe[link]) begin
        segment_counter[link] <= segment_counter[link] + COUNTER_BITS'(commit_count[link]);
      end
    end
  end

  // Register read
  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    if (segments_page) begin
      register_data[COUNTER_BITS-1:0] = segment_counter[access_address[3:0]];
    end else if (error_page) begin
      register_data[COUNTER_BITS-1:0] = error_counter[access_address[2:0]];
    end else begin
      case (access_address[2:0])
        ADDR_INFO[4:2]: begin
          register_data[7:0] = 8'(BEST_N);
          register_data[15:8] = 8'(LINKS);
        end
        ADDR_DEPTH[4:2]: begin
          register_data[3:0] = depth_setting;
        end
        ADDR_WINDOW[4:2]: begin
          register_data[PHI_WINDOW_BITS-1:0] = phi_window;
          register_data[ETA_WINDOW_BITS+7:8] = eta_window;
        end
        ADDR_WEIGHT[4:2]: begin
          register_data[WEIGHT_BITS-1:0] = phi_weight;
          register_data[WEIGHT_BITS+7:8] = eta_weight;
        end
        ADDR_STATUS[4:2]: begin
          register_data[0] = locked;
          register_data[1] = suppressing;
        end
        default: begin
        end
      endcase
    end
  end

  // LUT port, held steady by the bridge until the station answers
  logic lut_busy;
  logic lut_finish;

  assign lut_write = access_write;
  assign lut_entry = access_address[7:0];
  assign lut_write_data = access_write_data;
  assign lut_finish = lut_busy && lut_done[station];

  always_ff @(posedge clk) begin
    if (reset) begin
      lut_request <= '0;
      lut_busy <= 1'b0;
    end else begin
      for (int s = 0; s < STATIONS; s++) begin
        lut_request[s] <= access_request && lut_access && station == 2'(s);
      end
      if (access_request && lut_access) begin
        lut_busy <= 1'b1;
      end else if (lut_finish) begin
        lut_busy <= 1'b0;
      end
    end
  end

  // Access completion
  always_ff @(posedge clk) begin
    if (reset) begin
      access_done <= 1'b0;
    end else begin
      access_done <= register_access || lut_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (register_access) begin
      access_read_data <= register_data;
    end else if (lut_finish) begin
      access_read_data <= lut_read_data[station];
    end
  end

endmodule
