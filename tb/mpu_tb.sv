// Self-checking top-level testbench of the mpu block
`timescale 1ns / 1ps

module mpu_tb;

  // Sizes of the case tables
  localparam int MAX_FRAMES = 16384;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_OPS = 2048;
  localparam int MAX_PRIMS = 4096;
  localparam int MAX_AHB = 4096;

  // Fabric clock and its first rising edge, as the case generator assumes
  localparam real HCLK_NS = 4.0;
  localparam real HCLK_FIRST_NS = 1.7;

  // Event kinds
  localparam int EV_BC0 = 1;
  localparam int EV_RESET_LOW = 2;
  localparam int EV_RESET_HIGH = 3;
  localparam int EV_IGNORE_BEGIN = 4;
  localparam int EV_IGNORE_END = 5;
  localparam int EV_TRAFFIC_BEGIN = 6;
  localparam int EV_TRAFFIC_END = 7;

  // Access kinds and flags
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_FABRIC_RESET = 2;
  localparam int OP_FOREIGN = 3;
  localparam int FLAG_PIPELINED = 1;
  localparam int FLAG_AFTER_CORE_RESET = 2;
  localparam int FLAG_AFTER_FABRIC_RESET = 4;
  localparam int FLAG_MAY_ABORT = 8;
  localparam int FLAG_FIGURE = 16;
  localparam int FLAG_IDLE_BEFORE = 32;

  // Ports
  logic clk_core;
  logic rst_core_n;
  logic [255:0] link_data;
  logic [15:0] link_valid;
  logic [15:0] link_sof;
  logic link_bc0;
  logic [767:0] prim_data;
  logic prim_valid;
  logic [11:0] prim_crossing;
  logic ahb_hclk;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [12:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  mpu dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_sof(link_sof),
    .link_bc0(link_bc0),
    .prim_data(prim_data),
    .prim_valid(prim_valid),
    .prim_crossing(prim_crossing),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case tables
  logic [31:0] meta [0:15];
  logic [135:0] frames [0:MAX_FRAMES-1];
  logic [15:0] words [0:MAX_WORDS-1];
  logic [63:0] events [0:MAX_EVENTS-1];
  logic [135:0] ops [0:MAX_OPS-1];
  logic [847:0] prims [0:MAX_PRIMS-1];
  logic [99:0] expects [0:MAX_AHB-1];

  int frame_count;
  int word_count;
  int event_count;
  int op_count;
  int prim_count;
  int expect_count;
  int end_cycle;
  logic [15:0] all_hypotheses;
  int figure_crossings;
  bit junk_data;

  string test;
  real period_ns = 0.0;
  int errors;

  // Hypotheses still consistent with what the block has shown
  logic [15:0] possible;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  function automatic string cycle_text(input int at);
    return $sformatf("cycle %0d (%0t)", at, $realtime);
  endfunction

  // Clocks
  initial begin
    clk_core = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    ahb_hclk = 1'b0;
    #(HCLK_FIRST_NS);
    forever begin
      ahb_hclk = 1'b1;
      #(HCLK_NS / 2.0);
      ahb_hclk = 1'b0;
      #(HCLK_NS / 2.0);
    end
  end

  int cycle;
  always @(posedge clk_core) cycle <= cycle + 1;

  // Case files
  function automatic string case_file(input string name);
    return $sformatf("tests/cases/%s/%s.hex", test, name);
  endfunction

  initial begin
    errors = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7127;
    for (int k = 0; k < 16; k++) meta[k] = '0;
    $readmemh(case_file("meta"), meta);
    frame_count = meta[0];
    word_count = meta[1];
    event_count = meta[2];
    op_count = meta[3];
    prim_count = meta[4];
    expect_count = meta[5];
    end_cycle = meta[6];
    all_hypotheses = meta[7][15:0];
    figure_crossings = meta[8];
    junk_data = meta[9][0];
    if (end_cycle == 0) $fatal(1, "no case files for test %s", test);
    if (frame_count > MAX_FRAMES || word_count > MAX_WORDS || event_count > MAX_EVENTS || op_count > MAX_OPS
        || prim_count > MAX_PRIMS || expect_count > MAX_AHB)
      $fatal(1, "case %s is larger than the testbench tables", test);
    if (frame_count > 0) $readmemh(case_file("frames"), frames);
    if (word_count > 0) $readmemh(case_file("words"), words);
    if (event_count > 0) $readmemh(case_file("events"), events);
    if (op_count > 0) $readmemh(case_file("ops"), ops);
    if (prim_count > 0) $readmemh(case_file("prims"), prims);
    if (expect_count > 0) $readmemh(case_file("ahb"), expects);
    possible = all_hypotheses;
    if (period_ns < 0.70 || period_ns > 0.72)
      fail($sformatf("the cases are scheduled for a 0.7127 ns clk_core, not %f ns", period_ns));
    $display("mpu_tb: test %s, %0d cycles, %0d accesses, %0d pulse records, clk_core %f ns",
             test, end_cycle, op_count, prim_count, period_ns);
  end

  // Watchdog
  initial begin
    #1;
    #(real'(end_cycle) * period_ns * 1.5 + 20000.0);
    $fatal(1, "watchdog: test %s still running at %0t", test, $realtime);
  end

  // Link drive and primitive checks, at the falling edge in the middle of each core cycle
  int record_index;
  int event_index;
  int prim_index;
  int prim_repeat;
  bit active [16];
  int active_start [16];
  int active_count [16];
  int active_offset [16];
  int active_next [16];
  logic [3:0] active_flags [16];
  logic [63:0] active_pattern [16];

  bit ignore_outputs;
  logic [767:0] held_data;
  logic [11:0] held_crossing;
  real rise_time;
  bit core_reset_seen;
  int lock_cycle;
  int traffic_begin;
  int traffic_end;
  real traffic_begin_ns;
  real traffic_end_ns;
  int last_pulse;
  int crossing_cycles_max;
  int latency_max;
  bit core_done;
  bit master_done;

  task automatic apply_events(input int now);
    while (event_index < event_count && int'(events[event_index][63:32]) == now) begin
      case (int'(events[event_index][31:24]))
        EV_BC0: begin
          link_bc0 = 1'b1;
          if (events[event_index][0]) lock_cycle = now;
        end
        EV_RESET_LOW: rst_core_n = 1'b0;
        EV_RESET_HIGH: begin
          real offset;
          rst_core_n = 1'b1;
          rise_time = $realtime;
          core_reset_seen = 1'b1;
          offset = rise_time - HCLK_FIRST_NS - HCLK_NS * $floor((rise_time - HCLK_FIRST_NS) / HCLK_NS);
          if (offset < 0.5 || offset > HCLK_NS - 0.5)
            fail($sformatf("case error: core reset release at %0t is inside the ahb_hclk setup window", $realtime));
        end
        EV_IGNORE_BEGIN: ignore_outputs = 1'b1;
        EV_IGNORE_END: begin
          ignore_outputs = 1'b0;
          held_data = '0;
          held_crossing = '0;
        end
        EV_TRAFFIC_BEGIN: begin
          traffic_begin = now;
          traffic_begin_ns = $realtime;
        end
        EV_TRAFFIC_END: begin
          traffic_end = now;
          traffic_end_ns = $realtime;
        end
        default: fail($sformatf("case error: unknown event %h", events[event_index]));
      endcase
      event_index++;
    end
    if (event_index < event_count && int'(events[event_index][63:32]) < now)
      fail($sformatf("case error: event %0d is out of order", event_index));
  endtask

  task automatic drive_links(input int now);
    while (record_index < frame_count && int'(frames[record_index][135:104]) == now) begin
      int link;
      link = int'(frames[record_index][103:100]);
      active[link] = 1'b1;
      active_start[link] = now;
      active_flags[link] = frames[record_index][99:96];
      active_count[link] = int'(frames[record_index][95:88]);
      active_offset[link] = int'(frames[record_index][87:64]);
      active_pattern[link] = frames[record_index][63:0];
      active_next[link] = 0;
      record_index++;
    end
    if (record_index < frame_count && int'(frames[record_index][135:104]) < now)
      fail($sformatf("case error: frame record %0d is out of order", record_index));

    for (int link = 0; link < 16; link++) begin
      bit valid;
      bit sof;
      logic [15:0] data;
      int k;
      valid = 1'b0;
      sof = 1'b0;
      data = junk_data ? 16'($urandom) : link_data[16 * link +: 16];
      if (active[link]) begin
        k = now - active_start[link];
        if (active_flags[link][1]) begin
          valid = 1'b1;
          data = words[active_offset[link]];
          sof = active_flags[link][0];
          if (k + 1 >= active_count[link]) active[link] = 1'b0;
        end else begin
          if (k < 64 && active_pattern[link][k]) begin
            valid = 1'b1;
            data = words[active_offset[link] + active_next[link]];
            sof = active_flags[link][0] && active_next[link] == 0;
            active_next[link]++;
            if (active_next[link] == active_count[link]) active[link] = 1'b0;
          end else begin
            sof = active_flags[link][2];
          end
          if (k >= 63) active[link] = 1'b0;
        end
      end
      link_valid[link] = valid;
      link_sof[link] = sof;
      link_data[16 * link +: 16] = data;
    end
  endtask

  function automatic int record_cycle(input int index, input int repeat_number);
    return int'(prims[index][847:816]) + 35 * repeat_number;
  endfunction

  function automatic string slot_differences(input logic [767:0] expected, input logic [767:0] actual);
    string text;
    text = "";
    for (int slot = 0; slot < 16; slot++)
      if (expected[48 * slot +: 48] !== actual[48 * slot +: 48])
        text = {text, $sformatf("\n  slot %0d: expected %h, got %h", slot, expected[48 * slot +: 48],
                                actual[48 * slot +: 48])};
    return text;
  endfunction

  task automatic check_outputs(input int now);
    logic [15:0] seen;
    logic [15:0] matched;
    logic [15:0] next;
    int first;
    int first_repeat;
    first = -1;
    first_repeat = 0;
    seen = '0;
    matched = '0;

    // skip records that fell into an ignored stretch
    while (prim_index < prim_count && record_cycle(prim_index, prim_repeat) < now) begin
      if (!ignore_outputs)
        fail($sformatf("case error: pulse record for cycle %0d passed unchecked",
                       record_cycle(prim_index, prim_repeat)));
      prim_repeat++;
      if (prim_repeat == int'(prims[prim_index][783:768])) begin
        prim_repeat = 0;
        prim_index++;
      end
    end
    if (ignore_outputs) return;

    while (prim_index < prim_count && record_cycle(prim_index, prim_repeat) == now) begin
      logic [11:0] label;
      label = 12'((int'(prims[prim_index][799:784]) + prim_repeat) % 3564);
      if (first < 0) begin
        first = prim_index;
        first_repeat = prim_repeat;
      end
      seen |= prims[prim_index][815:800];
      if (prim_valid === 1'b1 && prim_crossing === label && prim_data === prims[prim_index][767:0])
        matched |= prims[prim_index][815:800];
      prim_repeat++;
      if (prim_repeat == int'(prims[prim_index][783:768])) begin
        prim_repeat = 0;
        prim_index++;
      end
    end

    if (prim_valid === 1'b1) next = possible & matched;
    else if (prim_valid === 1'b0) next = possible & ~seen;
    else begin
      fail($sformatf("prim_valid is %b at %s", prim_valid, cycle_text(now)));
      next = possible;
    end

    if (next == '0) begin
      if (first < 0)
        fail($sformatf("prim_valid high at %s where no primitives are due (prim_crossing %0d)", cycle_text(now),
                       prim_crossing));
      else if (prim_valid !== 1'b1)
        fail($sformatf("prim_valid low at %s where the primitives of crossing %0d are due", cycle_text(now),
                       (int'(prims[first][799:784]) + first_repeat) % 3564));
      else
        fail($sformatf("primitives at %s: prim_crossing %0d, expected %0d%s", cycle_text(now), prim_crossing,
                       (int'(prims[first][799:784]) + first_repeat) % 3564,
                       slot_differences(prims[first][767:0], prim_data)));
    end else begin
      possible = next;
    end

    if (prim_valid === 1'b1) begin
      if (last_pulse > 0 && traffic_begin > 0 && last_pulse >= traffic_begin && traffic_end == 0
          && now - last_pulse > crossing_cycles_max)
        crossing_cycles_max = now - last_pulse;
      if (traffic_begin > 0 && traffic_end == 0 && lock_cycle > 0)
        if ((now - lock_cycle) % 35 - 5 > latency_max) latency_max = (now - lock_cycle) % 35 - 5;
      last_pulse = now;
      held_data = prim_data;
      held_crossing = prim_crossing;
    end else if (prim_data !== held_data || prim_crossing !== held_crossing) begin
      fail($sformatf("outputs changed without prim_valid at %s: prim_crossing %0d, held %0d%s", cycle_text(now),
                     prim_crossing, held_crossing, slot_differences(held_data, prim_data)));
      held_data = prim_data;
      held_crossing = prim_crossing;
    end
  endtask

  initial begin : core_side
    int now;
    rst_core_n = 1'b0;
    link_bc0 = 1'b0;
    link_valid = '0;
    link_sof = '0;
    link_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ignore_outputs = 1'b1;
    held_data = '0;
    held_crossing = '0;
    record_index = 0;
    event_index = 0;
    prim_index = 0;
    prim_repeat = 0;
    lock_cycle = 0;
    traffic_begin = 0;
    traffic_end = 0;
    last_pulse = 0;
    crossing_cycles_max = 0;
    latency_max = 0;
    core_done = 1'b0;
    for (int link = 0; link < 16; link++) active[link] = 1'b0;
    forever begin
      @(negedge clk_core);
      now = cycle + 1;
      link_bc0 = 1'b0;
      apply_events(now);
      if (now <= end_cycle) check_outputs(now);
      drive_links(now);
      if (now >= end_cycle) begin
        core_done = 1'b1;
        if (master_done) finish_run();
      end
    end
  end

  // AHB-Lite master on ahb_hclk
  int op_index;
  int expect_index;
  bit address_valid;
  int address_op;
  bit address_foreign;
  bit address_idle;
  bit data_valid;
  int data_op;
  bit data_foreign;
  bit data_idle;
  bit error_first;
  int foreign_waits;
  bit foreign_ready;
  bit idle_done;
  int edges_since_rise;
  int segment_sum;
  bit in_fabric_reset;
  int fabric_reset_edges;

  assign ahb_hready = data_foreign ? foreign_ready : ((data_valid || data_idle) ? ahb_hreadyout : 1'b1);

  function automatic int op_start(input int index);
    return int'(ops[index][135:104]);
  endfunction

  function automatic int op_deadline(input int index);
    return int'(ops[index][103:72]);
  endfunction

  function automatic logic [31:0] op_data(input int index);
    return ops[index][71:40];
  endfunction

  function automatic logic [12:0] op_address(input int index);
    return ops[index][36:24];
  endfunction

  function automatic int op_kind(input int index);
    return int'(ops[index][23:20]);
  endfunction

  function automatic int op_flags(input int index);
    return int'(ops[index][19:12]);
  endfunction

  function automatic string op_text(input int index);
    return $sformatf("access %0d (%s %h)", index, op_kind(index) == OP_WRITE ? "write" : "read", op_address(index));
  endfunction

  task automatic complete(input int index, input bit response, input logic [31:0] rdata);
    logic [15:0] accepted;
    int first;
    accepted = '0;
    first = -1;
    while (expect_index < expect_count && int'(expects[expect_index][99:84]) < index) expect_index++;
    while (expect_index < expect_count && int'(expects[expect_index][99:84]) == index) begin
      logic [31:0] low;
      logic [31:0] high;
      low = expects[expect_index][63:32];
      high = expects[expect_index][31:0];
      if (first < 0) first = expect_index;
      if (response == expects[expect_index][64]
          && (response == 1'b1 || op_kind(index) == OP_WRITE
              || (!$isunknown(rdata) && rdata >= low && rdata <= high)))
        accepted |= expects[expect_index][83:68];
      expect_index++;
    end
    if (first < 0) begin
      fail($sformatf("case error: no expectation for %s", op_text(index)));
    end else if ((possible & accepted) == '0) begin
      if (response != expects[first][64])
        fail($sformatf("%s at %s ended with %s, expected %s", op_text(index), cycle_text(cycle + 1),
                       response ? "ERROR" : "OKAY", expects[first][64] ? "ERROR" : "OKAY"));
      else if (expects[first][63:32] == expects[first][31:0])
        fail($sformatf("%s at %s read %h, expected %h", op_text(index), cycle_text(cycle + 1), rdata,
                       expects[first][63:32]));
      else
        fail($sformatf("%s at %s read %h, expected %h to %h", op_text(index), cycle_text(cycle + 1), rdata,
                       expects[first][63:32], expects[first][31:0]));
    end else begin
      possible &= accepted;
    end
    if (cycle + 1 > op_deadline(index))
      fail($sformatf("%s completed at %s, after its scheduled end %0d: the access took longer than the case allows",
                     op_text(index), cycle_text(cycle + 1), op_deadline(index)));
    if ((op_flags(index) & FLAG_FIGURE) != 0) segment_sum += int'(rdata[15:0]);
  endtask

  task automatic sample_bus();
    bit ready;
    ready = ahb_hready;
    if (!ahb_hresetn) begin
      if (fabric_reset_edges > 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("ahb_hreadyout %b, ahb_hresp %b during the fabric reset at %0t", ahb_hreadyout, ahb_hresp,
                       $realtime));
      fabric_reset_edges++;
      return;
    end

    if (data_valid) begin
      if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
        if (error_first) fail($sformatf("%s: ERROR response longer than two cycles", op_text(data_op)));
        error_first = 1'b1;
      end else if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1 && !error_first)
          fail($sformatf("%s: ERROR response without its first cycle", op_text(data_op)));
        if (ahb_hresp === 1'b0 && error_first)
          fail($sformatf("%s: ERROR response ended with OKAY", op_text(data_op)));
        if (ahb_hresp !== 1'bx) complete(data_op, ahb_hresp, ahb_hrdata);
        else fail($sformatf("%s: ahb_hresp unknown", op_text(data_op)));
      end else if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0) begin
        fail($sformatf("%s: ahb_hreadyout %b, ahb_hresp %b", op_text(data_op), ahb_hreadyout, ahb_hresp));
      end else if (cycle + 1 > op_deadline(data_op) + 200) begin
        fail($sformatf("%s hangs at %s", op_text(data_op), cycle_text(cycle + 1)));
        finish_run();
      end
    end else if (data_idle) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("IDLE transfer got ahb_hreadyout %b, ahb_hresp %b at %0t", ahb_hreadyout, ahb_hresp,
                       $realtime));
    end

    if (data_foreign && foreign_waits > 0) foreign_waits--;

    if (ready) begin
      if (data_foreign && !(address_valid && address_foreign)) begin
        if (cycle + 1 > op_deadline(data_op))
          fail($sformatf("foreign transfer %0d ended after its scheduled end", data_op));
      end
      data_valid = address_valid && !address_foreign && !address_idle;
      data_idle = address_valid && address_idle;
      data_foreign = address_valid && address_foreign;
      data_op = address_op;
      error_first = 1'b0;
      if (data_foreign) foreign_waits = int'(op_data(address_op));
      address_valid = 1'b0;
    end
    foreign_ready = !(data_foreign && foreign_waits > 0);
    if (core_reset_seen) edges_since_rise++;
  endtask

  task automatic present(input int index, input bit idle);
    address_valid = 1'b1;
    address_op = index;
    address_idle = idle;
    address_foreign = op_kind(index) == OP_FOREIGN && !idle;
    ahb_hsel = !address_foreign;
    ahb_haddr = idle ? 13'($urandom) : op_address(index);
    ahb_htrans = idle ? 2'b00 : (address_foreign ? 2'b10 : 2'(ops[index][5:4]));
    ahb_hwrite = op_kind(index) == OP_WRITE;
    ahb_hsize = 3'(ops[index][10:8]);
  endtask

  task automatic drive_bus();
    int now;
    now = cycle + 1;

    // write data of the transfer in its data phase
    if (data_valid) ahb_hwdata = op_data(data_op);
    else ahb_hwdata = 32'($urandom);

    if (in_fabric_reset) begin
      if (fabric_reset_edges >= int'(op_data(op_index))) begin
        ahb_hresetn = 1'b1;
        in_fabric_reset = 1'b0;
        if (now > op_deadline(op_index)) fail($sformatf("fabric reset %0d ended after its scheduled end", op_index));
        op_index++;
        if (op_index < op_count && (op_flags(op_index) & FLAG_AFTER_FABRIC_RESET) != 0) begin
          present(op_index, 1'b0);
          op_index++;
        end
      end
      return;
    end

    if (address_valid) return;

    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 13'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'b010;
    if (op_index >= op_count) begin
      if (!data_valid && !data_foreign) master_done = 1'b1;
      return;
    end

    if (op_kind(op_index) == OP_FABRIC_RESET) begin
      if (now < op_start(op_index)) return;
      if (address_valid || data_valid) begin
        int cut;
        cut = address_valid ? address_op : data_op;
        if ((op_flags(cut) & FLAG_MAY_ABORT) == 0)
          fail($sformatf("case error: fabric reset cuts %s, which may not be aborted", op_text(cut)));
      end
      address_valid = 1'b0;
      data_valid = 1'b0;
      data_idle = 1'b0;
      data_foreign = 1'b0;
      error_first = 1'b0;
      ahb_hresetn = 1'b0;
      in_fabric_reset = 1'b1;
      fabric_reset_edges = 0;
      return;
    end

    // the address phase goes out for the fifth edge after the release, behind any transfer still ending
    if ((op_flags(op_index) & FLAG_AFTER_CORE_RESET) != 0) begin
      if (!core_reset_seen || now < op_start(op_index) || edges_since_rise != 4) return;
      present(op_index, 1'b0);
      op_index++;
      return;
    end

    if (now < op_start(op_index)) return;
    if ((data_valid || data_foreign) && (op_flags(op_index) & FLAG_PIPELINED) == 0) return;
    if ((op_flags(op_index) & FLAG_IDLE_BEFORE) != 0 && !idle_done) begin
      present(op_index, 1'b1);
      idle_done = 1'b1;
      return;
    end
    idle_done = 1'b0;
    present(op_index, 1'b0);
    op_index++;
  endtask

  initial begin : master
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    op_index = 0;
    expect_index = 0;
    address_valid = 1'b0;
    data_valid = 1'b0;
    data_foreign = 1'b0;
    data_idle = 1'b0;
    error_first = 1'b0;
    foreign_ready = 1'b1;
    foreign_waits = 0;
    idle_done = 1'b0;
    edges_since_rise = 0;
    core_reset_seen = 1'b0;
    segment_sum = 0;
    in_fabric_reset = 1'b0;
    fabric_reset_edges = 0;
    master_done = 1'b0;
    repeat (3) @(posedge ahb_hclk);
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    forever begin
      @(posedge ahb_hclk);
      sample_bus();
      @(negedge ahb_hclk);
      drive_bus();
      if (master_done && core_done) finish_run();
    end
  end

  // Count hclk edges from each core reset release
  always @(posedge rst_core_n) edges_since_rise = 0;

  task automatic finish_run();
    if (prim_index < prim_count) fail($sformatf("%0d pulse records left unchecked", prim_count - prim_index));
    if (op_index < op_count) fail($sformatf("%0d accesses left unissued", op_count - op_index));
    if (figure_crossings > 0) begin
      $display("FIGURE crossing_cycles %0d", crossing_cycles_max);
      $display("FIGURE segments_per_crossing %0d", segment_sum / figure_crossings);
      $display("FIGURE cancel_sort_latency_cycles %0d", latency_max);
      $display("FIGURE traffic_begin_ns %0d", int'(traffic_begin_ns));
      $display("FIGURE traffic_end_ns %0d", int'(traffic_end_ns));
    end
    if (possible != all_hypotheses) $display("mpu_tb: write timings settled to hypotheses %h", possible);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
