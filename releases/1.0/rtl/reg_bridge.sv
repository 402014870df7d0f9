// Register access handshake between the fabric and core clocks
//
// A four-phase request and acknowledge carries one access at a time. The fabric holds
// address, data and direction steady while its request is up, and the core half takes
// them at the rising edge of its synchronized request, so only the handshake bits and
// the core-in-reset flag cross unqualified. A request that a fabric reset cuts off still
// completes in the core, without an acknowledge. After a core reset the core half takes
// no access until the fabric has seen the core-in-reset flag set and cleared.

module reg_bridge (
  input  logic fabric_clock,
  input  logic fabric_reset,
  input  logic fabric_in_reset_flag,
  input  logic fabric_start,
  input  logic fabric_abort,
  input  logic fabric_write,
  input  logic [10:0] fabric_address,
  input  logic [31:0] fabric_write_data,
  output logic fabric_done,
  output logic [31:0] fabric_read_data,

  input  logic core_clock,
  input  logic core_reset,
  output logic access_request,
  output logic access_write,
  output logic [10:0] access_address,
  output logic [31:0] access_write_data,
  input  logic access_done,
  input  logic [31:0] access_read_data
);

  logic request;
  logic acknowledge;

  // Fabric half
  logic acknowledge_sync;
  logic [2:0] settle;
  logic pending;
  logic raise;

  sync_2ff #(
    .WIDTH(1)
  ) acknowledge_synchronizer (
    .clk(fabric_clock),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  // An acknowledge for a request cut off by a fabric reset can still be inside
  // the synchronizer when the reset ends. We raise no request for three cycles
  // after a reset, so the synchronizer then holds samples taken at least 8 ns
  // after the request fell. The core drops its acknowledge within four core
  // cycles (2.9 ns) of that.
  always_ff @(posedge fabric_clock) begin
    if (fabric_reset) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  // A new request waits until the previous acknowledge has been seen low
  assign raise = (fabric_start || pending) && settle[2] && !acknowledge_sync;

  always_ff @(posedge fabric_clock) begin
    if (fabric_reset || fabric_abort) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if (request) begin
      request <= !acknowledge_sync;
    end else begin
      request <= raise;
      pending <= (fabric_start || pending) && !raise;
    end
  end

  assign fabric_done = request && acknowledge_sync;
  assign fabric_read_data = access_read_data;

  // Core half
  typedef enum logic [1:0] {
    SETTLE_SET,
    SETTLE_CLEAR,
    IDLE,
    BUSY
  } state_t;

  state_t state;
  logic request_sync;
  logic flag_sync;
  logic request_dropped;

  // Neither synchronizer is reset, so both keep sampling through a core reset
  sync_2ff #(
    .WIDTH(1)
  ) request_synchronizer (
    .clk(core_clock),
    .data_in(request),
    .data_out(request_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) flag_synchronizer (
    .clk(core_clock),
    .data_in(fabric_in_reset_flag),
    .data_out(flag_sync)
  );

  // After a core reset, a request raised before the fabric saw the flag will
  // be answered with ERROR, so it must not run. Waiting for the flag to be set
  // and cleared again fences all of them off, even after a two-cycle reset.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      state <= SETTLE_SET;
      acknowledge <= 1'b0;
      access_request <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      access_request <= 1'b0;
      case (state)
        SETTLE_SET: begin
          if (flag_sync) begin
            state <= SETTLE_CLEAR;
          end
        end
        SETTLE_CLEAR: begin
          if (!flag_sync && !request_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (acknowledge) begin
            acknowledge <= request_sync;
          end else if (request_sync) begin
            state <= BUSY;
            access_request <= 1'b1;
            request_dropped <= 1'b0;
          end
        end
        // A request that fell during the access gets no acknowledge
        BUSY: begin
          if (access_done) begin
            state <= IDLE;
            acknowledge <= request_sync && !request_dropped;
          end else if (!request_sync) begin
            request_dropped <= 1'b1;
          end
        end
      endcase
    end
  end

  // Taken at the synchronized request edge, steady until the next one
  always_ff @(posedge core_clock) begin
    if (state == IDLE && !acknowledge && request_sync) begin
      access_write <= fabric_write;
      access_address <= fabric_address;
      access_write_data <= fabric_write_data;
    end
  end

endmodule
