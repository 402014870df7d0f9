// AHB-Lite slave of the register port
//
// We check each transfer at its address phase and answer a bad one with the two-cycle
// ERROR response. A good one is handed to the bridge, a write one cycle later with its
// data, and the slave holds HREADYOUT low until the core domain acknowledges it. The
// core-in-reset flag turns every transfer into an ERROR, including one that is waiting.

module ahb_slave
  import mpu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic hsel,
  input  logic [12:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,

  input  logic core_in_reset,

  output logic access_start,
  output logic access_abort,
  output logic access_write,
  output logic [10:0] access_address,
  output logic [31:0] access_write_data,
  input  logic access_done,
  input  logic [31:0] access_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    BUSY,
    ERROR
  } state_t;

  state_t state;
  logic error_second;

  // Address phase checks
  logic take;
  logic register_page;
  logic mapped;
  logic read_only;
  logic bad_transfer;

  assign take = hsel && hready && htrans[1];
  assign register_page = haddr[11:7] == 5'd0;
  assign mapped = haddr[12] || (register_page && (haddr[6] || haddr[5] || haddr[4:2] <= 3'd4));
  assign read_only = haddr[12:2] == ADDR_INFO[12:2] || haddr[12:2] == ADDR_STATUS[12:2];
  assign bad_transfer = hsize != 3'b010 || haddr[1:0] != 2'b00 || !mapped || (hwrite && read_only);

  // Data phase check of a write
  logic depth_zero;

  assign depth_zero = access_address == ADDR_DEPTH[12:2] && hwdata[3:0] == 4'd0;

  // Transfer state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      error_second <= 1'b0;
    end else begin
      error_second <= 1'b0;
      case (state)
        IDLE: begin
          if (take && (core_in_reset || bad_transfer)) begin
            state <= ERROR;
          end else if (take && hwrite) begin
            state <= DATA;
          end else if (take) begin
            state <= BUSY;
          end
        end
        DATA: begin
          if (core_in_reset || depth_zero) begin
            state <= ERROR;
          end else begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (core_in_reset) begin
            state <= ERROR;
          end else if (access_done) begin
            state <= IDLE;
          end
        end
        ERROR: begin
          state <= IDLE;
          error_second <= 1'b1;
        end
      endcase
    end
  end

  assign hreadyout = state == IDLE;
  assign hresp = state == ERROR || error_second;

  // Bridge requests
  assign access_start = (state == IDLE && take && !hwrite && !core_in_reset && !bad_transfer)
                     || (state == DATA && !core_in_reset && !depth_zero);
  assign access_abort = state == BUSY && core_in_reset;

  // Held steady while the bridge request is up
  always_ff @(posedge clk) begin
    if (state == IDLE && take) begin
      access_write <= hwrite;
      access_address <= haddr[12:2];
    end
  end

  always_ff @(posedge clk) begin
    if (state == DATA) begin
      access_write_data <= hwdata;
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (state == BUSY && access_done && !access_write) begin
      hrdata <= access_read_data;
    end
  end

endmodule
