// Scan shift through every chain of a stitched mpu netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int FABRIC_CHAIN = 15;
  localparam real PERIOD = 10.0;
  localparam int MARGIN = 32;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic [255:0] link_data = '0;
  logic [15:0] link_valid = '0;
  logic [15:0] link_sof = '0;
  logic link_bc0 = 1'b0;
  logic [767:0] prim_data;
  logic prim_valid;
  logic [11:0] prim_crossing;
  logic ahb_hclk = 1'b0;
  logic ahb_hresetn = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  mpu dut (.*);

  // Chain state
  int length[CHAINS];
  logic inverting[CHAINS];
  int mismatches[CHAINS];
  bit sent[CHAINS][$];
  logic [15:0] pattern[CHAINS];
  int failures = 0;

  function automatic bit on_fabric(int chain);
    return chain == FABRIC_CHAIN;
  endfunction

  // One shift of one clock domain. Inputs change with both clocks low, and
  // scan_out is read once the clock has fallen again.
  task automatic shift(bit fabric);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_fabric(chain) == fabric) begin
        sent[chain].push_back(pattern[chain][0]);
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = {pattern[chain][0] ^ pattern[chain][2] ^ pattern[chain][3] ^ pattern[chain][5],
                          pattern[chain][15:1]};
      end
    end
    #(PERIOD / 2);
    if (fabric) begin
      ahb_hclk = 1'b1;
    end else begin
      clk_core = 1'b1;
    end
    #(PERIOD / 2);
    ahb_hclk = 1'b0;
    clk_core = 1'b0;
  endtask

  // Flush, then push a second pattern of the chain's length through it
  task automatic run_domain(bit fabric, int limit);
    logic [15:0] held;
    int shifts;
    bit done;
    string clock_name;

    clock_name = fabric ? "ahb_hclk" : "clk_core";
    held = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_fabric(chain) == fabric && !$isunknown(scan_out[chain])) begin
        $display("scan_out[%0d] is known before any shift, so no chain drives it", chain);
        failures++;
        length[chain] = -1;
      end
    end

    shifts = 0;
    done = 0;
    while (!done) begin
      shift(fabric);
      shifts++;
      done = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_fabric(chain) != fabric || length[chain] < 0) begin
          continue;
        end

        // Length: the first shift after which scan_out is known
        if (length[chain] == 0) begin
          if (!$isunknown(scan_out[chain])) begin
            length[chain] = shifts;
            inverting[chain] = scan_out[chain] ^ sent[chain][0];
          end else if (shifts > limit) begin
            $display("scan_out[%0d] still unknown after %0d shifts of %s", chain, shifts, clock_name);
            failures++;
            length[chain] = -1;
            continue;
          end
        end else if (scan_out[chain] !== (sent[chain][shifts - length[chain]] ^ inverting[chain])) begin
          if (mismatches[chain] == 0) begin
            $display("scan_out[%0d] differs at shift %0d: %b, expected %b (bit %0d in, length %0d)", chain,
                     shifts, scan_out[chain], sent[chain][shifts - length[chain]] ^ inverting[chain],
                     shifts - length[chain], length[chain]);
          end
          mismatches[chain]++;
        end
        if (length[chain] == 0 || shifts < 2 * length[chain] + MARGIN) begin
          done = 0;
        end
      end
    end

    // The other domain's chains must not move
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_fabric(chain) != fabric && scan_out[chain] !== held[chain]) begin
        $display("scan_out[%0d] changed while only %s was clocked", chain, clock_name);
        failures++;
      end
    end
  endtask

  initial begin
    int scan_flops;
    int limit;
    int total;

    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      scan_flops = 0;
    end
    limit = scan_flops > 0 ? scan_flops + 1 : 20000;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 16'hACE1 ^ (16'h1357 * (chain + 1));
      length[chain] = 0;
      mismatches[chain] = 0;
    end

    // Clocks low for a first period, so that the clock gates open
    #(PERIOD);
    run_domain(0, limit);
    run_domain(1, limit);

    // Every flop of the netlist on exactly one chain, each stage inverting
    // through QN
    total = 0;
    $display("chain  clock     length  inverting  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %s  %6d  %9s  %10d", chain, on_fabric(chain) ? "ahb_hclk" : "clk_core", length[chain],
               length[chain] <= 0 ? "-" : inverting[chain] ? "yes" : "no", mismatches[chain]);
      if (mismatches[chain] > 0) begin
        failures++;
      end
      if (length[chain] > 0) begin
        total += length[chain];
        if (inverting[chain] != length[chain][0]) begin
          $display("chain %0d inverts %s over %0d stages", chain, inverting[chain] ? "once" : "not at all",
                   length[chain]);
          failures++;
        end
      end
    end
    if (scan_flops > 0 && total != scan_flops) begin
      $display("the chains hold %0d flops, the netlist %0d scan flops", total, scan_flops);
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, total);
    end else begin
      $error("SCAN SHIFT FAIL: %0d faults", failures);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $error("SCAN SHIFT FAIL: time-out");
    $finish;
  end

endmodule
