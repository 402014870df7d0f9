// Load-enable duty of the register groups during a bench run, for the power plan
`timescale 1ns / 1ps

module enable_duty
  import mpu_pkg::*;
;

  mpu_tb bench ();

  // Each group counts the cycles in which one of its enables is true, summed over
  // its enables, and every group of a clock is judged against that clock's cycles.
  // The expressions follow the RTL, synchronous resets included, because synthesis
  // folds a reset into the enable of the register.
  longint core_cycles = 0;
  longint fabric_cycles = 0;

  // Counting window
  // +window_begin_ns and +window_end_ns narrow the count to part of the run, such as
  // the bench's traffic, and by default it covers the whole run as sign-off does.
  real window_begin_ns = 0.0;
  real window_end_ns = 1.0e12;

  initial begin
    void'($value$plusargs("window_begin_ns=%f", window_begin_ns));
    void'($value$plusargs("window_end_ns=%f", window_end_ns));
  end

  function automatic bit counting();
    return $realtime >= window_begin_ns && $realtime < window_end_ns;
  endfunction

  always @(posedge bench.clk_core) if (counting()) core_cycles <= core_cycles + 1;
  always @(posedge bench.ahb_hclk) if (counting()) fabric_cycles <= fabric_cycles + 1;

  // SRAM chip enables
  longint link_sram [LINKS];
  longint station_sram [STATIONS];

  for (genvar link = 0; link < LINKS; link++) begin : link_srams
    initial link_sram[link] = 0;
    always @(posedge bench.clk_core) if (counting() && bench.dut.links[link].buffer.sram_enable) link_sram[link] <= link_sram[link] + 1;
  end

  for (genvar station = 0; station < STATIONS; station++) begin : station_srams
    initial station_sram[station] = 0;
    always @(posedge bench.clk_core) if (counting() && bench.dut.stations[station].converter.lut_enable) station_sram[station] <= station_sram[station] + 1;
  end

  // Alignment buffers and unpackers
  longint slot_count [LINKS];
  longint slot_committed [LINKS];
  longint readout_count [LINKS];
  longint hold_write [LINKS];
  longint read_bits [LINKS];
  longint crc [LINKS];
  longint segment_high [LINKS];
  longint segment_middle [LINKS];
  longint segment_low [LINKS];
  longint segment_index [LINKS];
  longint word_index [LINKS];
  longint header [LINKS];
  longint station_bad [LINKS];
  longint slot_count_any [LINKS];
  longint slot_committed_any [LINKS];

  for (genvar link = 0; link < LINKS; link++) begin : links
    initial begin
      slot_count[link] = 0;
      slot_committed[link] = 0;
      readout_count[link] = 0;
      hold_write[link] = 0;
      read_bits[link] = 0;
      crc[link] = 0;
      segment_high[link] = 0;
      segment_middle[link] = 0;
      segment_low[link] = 0;
      segment_index[link] = 0;
      word_index[link] = 0;
      header[link] = 0;
      station_bad[link] = 0;
      slot_count_any[link] = 0;
      slot_committed_any[link] = 0;
    end

    // One gate a link for the whole slot table, with the slot select kept as a load enable
    always @(posedge bench.clk_core) if (counting()) begin
      if (bench.dut.links[link].buffer.commit_request) begin
        slot_count_any[link] <= slot_count_any[link] + 1;
      end
      if (bench.dut.links[link].buffer.reset || bench.dut.links[link].buffer.flush || bench.dut.links[link].buffer.release_strobe
          || bench.dut.links[link].buffer.commit_request) begin
        slot_committed_any[link] <= slot_committed_any[link] + 1;
      end
    end

    always @(posedge bench.clk_core) if (counting()) begin
      for (int slot = 0; slot < SEQUENCE_SLOTS; slot++) begin
        if (bench.dut.links[link].buffer.commit_request && bench.dut.links[link].buffer.commit_slot == 4'(slot)) begin
          slot_count[link] <= slot_count[link] + 1;
        end
      end
    end

    always @(posedge bench.clk_core) if (counting()) begin
      automatic int enabled = 0;
      for (int slot = 0; slot < SEQUENCE_SLOTS; slot++) begin
        if (bench.dut.links[link].buffer.reset || bench.dut.links[link].buffer.flush
            || (bench.dut.links[link].buffer.release_strobe && bench.dut.links[link].buffer.stale_slots[slot])
            || (bench.dut.links[link].buffer.commit_request && bench.dut.links[link].buffer.commit_slot == 4'(slot))) begin
          enabled++;
        end
      end
      slot_committed[link] <= slot_committed[link] + enabled;
    end

    always @(posedge bench.clk_core) if (counting()) begin
      if (bench.dut.links[link].buffer.reset || bench.dut.links[link].buffer.flush || bench.dut.links[link].buffer.release_strobe) begin
        readout_count[link] <= readout_count[link] + 1;
      end
      if (bench.dut.links[link].buffer.write_valid && bench.dut.links[link].buffer.read_issue) begin
        hold_write[link] <= hold_write[link] + 1;
      end
      if (bench.dut.links[link].buffer.entry_valid) begin
        read_bits[link] <= read_bits[link] + 1;
      end
    end

    always @(posedge bench.clk_core) if (counting()) begin
      if (bench.dut.links[link].unpacker.header_word || bench.dut.links[link].unpacker.segment_word) begin
        crc[link] <= crc[link] + 1;
      end
      if (bench.dut.links[link].unpacker.segment_word && bench.dut.links[link].unpacker.word_index == 2'd0) begin
        segment_high[link] <= segment_high[link] + 1;
      end
      if (bench.dut.links[link].unpacker.segment_word && bench.dut.links[link].unpacker.word_index == 2'd1) begin
        segment_middle[link] <= segment_middle[link] + 1;
      end
      if (bench.dut.links[link].unpacker.segment_word && bench.dut.links[link].unpacker.word_index == 2'd2) begin
        segment_low[link] <= segment_low[link] + 1;
      end
      if (bench.dut.links[link].unpacker.reset || bench.dut.links[link].unpacker.header_word
          || (bench.dut.links[link].unpacker.segment_word && bench.dut.links[link].unpacker.word_index == 2'd3)) begin
        segment_index[link] <= segment_index[link] + 1;
      end
      if (bench.dut.links[link].unpacker.reset || bench.dut.links[link].unpacker.header_word || bench.dut.links[link].unpacker.segment_word) begin
        word_index[link] <= word_index[link] + 1;
      end
      if (bench.dut.links[link].unpacker.header_word) begin
        header[link] <= header[link] + 1;
      end
      if (bench.dut.links[link].unpacker.header_word
          || (bench.dut.links[link].unpacker.segment_word && bench.dut.links[link].unpacker.word_index == 2'd0
              && bench.dut.links[link].unpacker.word[15:14] != 2'(link / LINKS_PER_STATION))) begin
        station_bad[link] <= station_bad[link] + 1;
      end
    end
  end

  // Station converters and best-N lists
  longint port_load [STATIONS];
  longint port_pending [STATIONS];
  longint lookup [STATIONS];
  longint base [STATIONS];
  longint base_word_high [STATIONS];
  longint base_word_low [STATIONS];
  longint global [STATIONS];
  longint insert [STATIONS];
  longint entry [STATIONS];

  for (genvar station = 0; station < STATIONS; station++) begin : stations
    initial begin
      port_load[station] = 0;
      port_pending[station] = 0;
      lookup[station] = 0;
      base[station] = 0;
      base_word_high[station] = 0;
      base_word_low[station] = 0;
      global[station] = 0;
      insert[station] = 0;
      entry[station] = 0;
    end

    always @(posedge bench.clk_core) if (counting()) begin
      if (bench.dut.stations[station].converter.lut_request) begin
        port_load[station] <= port_load[station] + 1;
      end
      if (bench.dut.stations[station].converter.reset || bench.dut.stations[station].converter.lut_request
          || bench.dut.stations[station].converter.port_grant) begin
        port_pending[station] <= port_pending[station] + 1;
      end
      if (bench.dut.stations[station].converter.segment_valid) begin
        lookup[station] <= lookup[station] + 1;
      end
      if (bench.dut.stations[station].converter.lookup_valid) begin
        base[station] <= base[station] + 1;
      end
      if (bench.dut.stations[station].converter.lookup_valid || bench.dut.stations[station].converter.port_issued) begin
        base_word_high[station] <= base_word_high[station] + 1;
      end
      if (bench.dut.stations[station].converter.port_issued) begin
        base_word_low[station] <= base_word_low[station] + 1;
      end
      if (bench.dut.stations[station].converter.base_valid) begin
        global[station] <= global[station] + 1;
      end
      if (bench.dut.stations[station].converter.global_valid) begin
        insert[station] <= insert[station] + 1;
      end
    end

    always @(posedge bench.clk_core) if (counting()) begin
      automatic int enabled = 0;
      for (int position = 0; position < BEST_N; position++) begin
        if (bench.dut.stations[station].converter.candidate_list.reset || bench.dut.stations[station].converter.candidate_list.clear
            || bench.dut.stations[station].converter.candidate_list.take_new[position]
            || bench.dut.stations[station].converter.candidate_list.take_above[position]) begin
          enabled++;
        end
      end
      entry[station] <= entry[station] + enabled;
    end
  end

  // Registers, segment counters and crossing timer
  longint segment_counter = 0;
  longint access_read_data = 0;
  longint link_mask = 0;
  longint depth_setting = 0;
  longint window = 0;
  longint weight = 0;
  longint lut_busy = 0;
  longint timer_start = 0;
  longint close_valid = 0;
  longint release_crossing = 0;
  longint pending_capture = 0;
  longint pending_valid = 0;
  longint bridge_capture = 0;

  logic register_field_write;

  assign register_field_write = bench.dut.registers.register_write && !bench.dut.registers.segments_page && !bench.dut.registers.error_page;

  always @(posedge bench.clk_core) if (counting()) begin
    automatic int enabled = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (bench.dut.registers.reset || bench.dut.registers.commit_strobe[link]
          || (bench.dut.registers.register_write && bench.dut.registers.segments_page && bench.dut.registers.access_address[3:0] == 4'(link))) begin
        enabled++;
      end
    end
    segment_counter <= segment_counter + enabled;
  end

  always @(posedge bench.clk_core) if (counting()) begin
    if (bench.dut.registers.register_access || bench.dut.registers.lut_finish) access_read_data <= access_read_data + 1;
    if (bench.dut.registers.reset || (register_field_write && bench.dut.registers.access_address[2:0] == ADDR_LINK_MASK[4:2])) link_mask <= link_mask + 1;
    if (bench.dut.registers.reset || (register_field_write && bench.dut.registers.access_address[2:0] == ADDR_DEPTH[4:2])) depth_setting <= depth_setting + 1;
    if (bench.dut.registers.reset || (register_field_write && bench.dut.registers.access_address[2:0] == ADDR_WINDOW[4:2])) window <= window + 1;
    if (bench.dut.registers.reset || (register_field_write && bench.dut.registers.access_address[2:0] == ADDR_WEIGHT[4:2])) weight <= weight + 1;
    if (bench.dut.registers.reset || (bench.dut.registers.access_request && bench.dut.registers.lut_access) || bench.dut.registers.lut_finish) lut_busy <= lut_busy + 1;
  end

  always @(posedge bench.clk_core) if (counting()) begin
    if (bench.dut.timer.reset || bench.dut.timer.crossing_start) timer_start <= timer_start + 1;
    if (bench.dut.timer.reset || bench.dut.timer.crossing_start || bench.dut.timer.flush) close_valid <= close_valid + 1;
    if (bench.dut.timer.reset || bench.dut.timer.release_strobe) release_crossing <= release_crossing + 1;
    if (bench.dut.timer.disagree) pending_capture <= pending_capture + 1;
    if (bench.dut.timer.reset || bench.dut.timer.bc0_seen) pending_valid <= pending_valid + 1;
  end

  // The bridge's IDLE state is encoded 2
  always @(posedge bench.clk_core) if (counting()) begin
    if (bench.dut.bridge.state == 2'd2 && !bench.dut.bridge.acknowledge && bench.dut.bridge.request_sync) bridge_capture <= bridge_capture + 1;
  end

  // AHB slave on the fabric clock, states IDLE 0, DATA 1 and BUSY 2
  longint slave_address = 0;
  longint slave_write_data = 0;
  longint slave_read_data = 0;

  always @(posedge bench.ahb_hclk) if (counting()) begin
    if (bench.dut.slave.state == 2'd0 && bench.dut.slave.take) slave_address <= slave_address + 1;
    if (bench.dut.slave.state == 2'd1) slave_write_data <= slave_write_data + 1;
    if (bench.dut.slave.state == 2'd2 && bench.dut.slave.access_done && !bench.dut.slave.access_write) slave_read_data <= slave_read_data + 1;
  end

  // Report
  // One line per register group: the register names of the synthesis record, the
  // clock, the enables per copy, the enabled cycles summed over every copy and
  // whether each enable or only each copy gets a gate.
  function automatic longint total(input longint counts []);
    longint sum = 0;
    foreach (counts[index]) sum += counts[index];
    return sum;
  endfunction

  task automatic report(input string registers, input string clock, input int enables, input longint enabled, input string gate = "each enable");
    $display("DUTY\t%s\t%s\t%0d\t%0d\t%s", registers, clock, enables, enabled, gate);
  endtask

  final begin
    $display("CYCLES\tclk_core\t%0d", core_cycles);
    $display("CYCLES\tahb_hclk\t%0d", fabric_cycles);
    for (int link = 0; link < LINKS; link++) $display("SRAM\tlinks[%0d].buffer.u_sram.u_macro\t%0d", link, link_sram[link]);
    for (int station = 0; station < STATIONS; station++) $display("SRAM\tstations[%0d].converter.lut_memory.u_macro\t%0d", station, station_sram[station]);
    report("links[*].buffer/slot_count", "clk_core", SEQUENCE_SLOTS, total(slot_count));
    report("links[*].buffer/slot_count", "clk_core", 1, total(slot_count_any), "one a link");
    report("links[*].buffer/slot_committed", "clk_core", SEQUENCE_SLOTS, total(slot_committed));
    report("links[*].buffer/slot_committed", "clk_core", 1, total(slot_committed_any), "one a link");
    report("links[*].buffer/readout_count", "clk_core", 1, total(readout_count));
    report("links[*].buffer/hold_data links[*].buffer/hold_address", "clk_core", 1, total(hold_write));
    report("links[*].buffer/read_bits", "clk_core", 1, total(read_bits));
    report("links[*].unpacker/crc", "clk_core", 1, total(crc));
    report("links[*].unpacker/segment_high", "clk_core", 1, total(segment_high));
    report("links[*].unpacker/segment_middle", "clk_core", 1, total(segment_middle));
    report("links[*].unpacker/segment_low", "clk_core", 1, total(segment_low));
    report("links[*].unpacker/segment_index", "clk_core", 1, total(segment_index));
    report("links[*].unpacker/word_index", "clk_core", 1, total(word_index));
    report("links[*].unpacker/frame_slot links[*].unpacker/frame_count links[*].unpacker/count_bad links[*].unpacker/window_bad", "clk_core", 1, total(header));
    report("links[*].unpacker/station_bad", "clk_core", 1, total(station_bad));
    report("stations[*].converter/port_write stations[*].converter/port_entry stations[*].converter/port_write_data", "clk_core", 1, total(port_load));
    report("stations[*].converter/port_pending", "clk_core", 1, total(port_pending));
    report("stations[*].converter/lookup_slot stations[*].converter/lookup_chamber stations[*].converter/lookup_strip stations[*].converter/lookup_wire stations[*].converter/lookup_bend stations[*].converter/lookup_quality", "clk_core", 1, total(lookup));
    report("stations[*].converter/base_slot stations[*].converter/base_chamber stations[*].converter/base_strip stations[*].converter/base_wire stations[*].converter/base_bend stations[*].converter/base_quality", "clk_core", 1, total(base));
    report("stations[*].converter/base_word[31:12]", "clk_core", 1, total(base_word_high));
    report("stations[*].converter/base_word[11:0]", "clk_core", 1, total(base_word_low));
    report("stations[*].converter/global_slot stations[*].converter/global_chamber stations[*].converter/global_phi stations[*].converter/global_eta stations[*].converter/global_bend stations[*].converter/global_quality", "clk_core", 1, total(global));
    report("stations[*].converter/insert_quality stations[*].converter/insert_payload", "clk_core", 1, total(insert));
    report("stations[*].converter/candidate_list/entry_valid stations[*].converter/candidate_list/entry_quality stations[*].converter/candidate_list/entry_payload", "clk_core", BEST_N, total(entry));
    report("registers/segment_counter", "clk_core", LINKS, segment_counter);
    report("registers/access_read_data", "clk_core", 1, access_read_data);
    report("registers/link_mask", "clk_core", 1, link_mask);
    report("registers/depth_setting", "clk_core", 1, depth_setting);
    report("registers/phi_window registers/eta_window", "clk_core", 1, window);
    report("registers/phi_weight registers/eta_weight", "clk_core", 1, weight);
    report("registers/lut_busy", "clk_core", 1, lut_busy);
    report("timer/crossing timer/sequence_number timer/depth timer/holdoff timer/suppressing timer/close_crossing", "clk_core", 1, timer_start);
    report("timer/close_valid", "clk_core", 1, close_valid);
    report("timer/release_crossing", "clk_core", 1, release_crossing);
    report("timer/pending_phase timer/pending_crossing", "clk_core", 1, pending_capture);
    report("timer/pending_valid", "clk_core", 1, pending_valid);
    report("bridge/access_write bridge/access_address bridge/access_write_data", "clk_core", 1, bridge_capture);
    report("slave/access_write slave/access_address", "ahb_hclk", 1, slave_address);
    report("slave/access_write_data", "ahb_hclk", 1, slave_write_data);
    report("slave/hrdata", "ahb_hclk", 1, slave_read_data);
  end

endmodule
