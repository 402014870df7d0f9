// Four-state check that no control output of mpu is unknown once both resets have acted
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.7127;
  localparam real FABRIC_PERIOD = 4.0;
  localparam int RESET_FABRIC_CYCLES = 4;
  localparam int SETTLE_FABRIC_CYCLES = 8;
  localparam int WATCH_CORE_CYCLES = 140;
  localparam int WATCH_FABRIC_CYCLES = 24;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [255:0] link_data = '0;
  logic [15:0] link_valid = '0;
  logic [15:0] link_sof = '0;
  logic link_bc0 = 1'b0;
  logic [767:0] prim_data;
  logic prim_valid;
  logic [11:0] prim_crossing;
  logic ahb_hclk = 1'b0;
  logic ahb_hresetn = 1'b0;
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
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  mpu dut (.*);

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(FABRIC_PERIOD / 2) ahb_hclk = !ahb_hclk;

  // Unknown outputs, each named once
  string unknown[$];

  function automatic void note(string name, logic is_unknown);
    if (is_unknown) begin
      foreach (unknown[index]) begin
        if (unknown[index] == name) begin
          return;
        end
      end
      unknown.push_back(name);
    end
  endfunction

  function automatic void check_core();
    note("prim_valid", $isunknown(prim_valid));
    note("prim_crossing", $isunknown(prim_crossing));
    for (int slot = 0; slot < 16; slot++) begin
      note($sformatf("prim_data[%0d:%0d]", 48 * slot + 47, 48 * slot), $isunknown(prim_data[48 * slot +: 48]));
    end
  endfunction

  function automatic void check_fabric();
    note("ahb_hreadyout", $isunknown(ahb_hreadyout));
    note("ahb_hresp", $isunknown(ahb_hresp));
  endfunction

  initial begin
    // Both resets low with both clocks running
    repeat (RESET_FABRIC_CYCLES) @(posedge ahb_hclk);

    // The core reset is released between edges and the fabric reset at an edge
    #(FABRIC_PERIOD / 4) rst_core_n = 1'b1;
    @(posedge ahb_hclk);
    #0.1 ahb_hresetn = 1'b1;
    repeat (SETTLE_FABRIC_CYCLES) @(posedge ahb_hclk);

    // Outputs are judged between edges, over four crossings
    fork
      repeat (WATCH_CORE_CYCLES) begin
        @(negedge clk_core);
        check_core();
      end
      repeat (WATCH_FABRIC_CYCLES) begin
        @(negedge ahb_hclk);
        check_fabric();
      end
    join

    if (unknown.size() == 0) begin
      $display("RESET X PASS: no control output is unknown after reset");
    end else begin
      foreach (unknown[index]) begin
        $display("unknown after reset: %s", unknown[index]);
      end
      $error("RESET X FAIL: %0d outputs unknown after reset", unknown.size());
    end
    $finish;
  end

  initial begin
    #5000;
    $error("RESET X FAIL: time-out");
    $finish;
  end

endmodule
