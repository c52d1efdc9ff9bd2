// Test procedures

  task automatic run_test(input string name);
    case (name)
      "workload":     test_workload();
      "regs":         test_regs();
      "resets":       test_resets();
      "channels":     test_channels();
      "range":        test_range();
      "backpressure": test_backpressure();
      "boundary":     test_boundary();
      "power":        test_power();
      "bist":         test_bist();
      "banks":        test_banks();
      default:        fail({"unknown test ", name});
    endcase
  endtask

  // Sustained workload

  task automatic test_workload();
    longint cycles;
    real percent;
    int beats_at_start;
    realtime peak_from;
    power_on_reset(300.0);
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    load_case("workload");
    power_up(64, "workload");
    write_case_registers("workload");
    write_case_memories("workload");

    // fill both stage buffers, then start
    source_start(0, case_beats, 0);
    wait_status(32'h1 << ST_STAGE0_FULL | 32'h1 << ST_STAGE1_FULL, 32'h1 << ST_STAGE0_FULL | 32'h1 << ST_STAGE1_FULL,
                20000, "workload, both stage buffers full");
    beats_at_start = ingest_beats;
    start_pass(EXPECT_PASS0, "workload, PASS_START");
    note($sformatf("workload: PASS_START done at clk cycle %0d with %0d beats taken", pass_start_cycle[0], beats_at_start));

    // time the peak-power window
    wait (ingest_beats > beats_at_start);
    peak_from = ingest_last_ns;
    wait_source_done(200000, "workload");
    note($sformatf("workload: last beat taken at %0.1f ns", ingest_last_ns));
    wait_results(200000, "workload");
    check_idle_after_case(case_error_bits, "workload");

    if (pass_first_valid_cycle.size() < 1) begin
      fail("workload: no first m_axis_tvalid seen");
      return;
    end
    cycles = pass_first_valid_cycle[0] - pass_start_cycle[0];
    percent = 100.0 * real'(case_nchan) * real'(PEAK_CHANNEL_CYCLES) / real'(cycles);
    note($sformatf("workload: %0d channels in %0d cycles from PASS_START to the first result", case_nchan, cycles));
    $display("FIGURE throughput_pct %0.2f", percent);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE peak_from_ns %0.1f", peak_from);
    $display("FIGURE peak_to_ns %0.1f", ingest_last_ns);
    if (percent < 80.0) begin
      note($sformatf("workload: throughput %0.2f%% is under the goal of 80%%", percent));
    end
  endtask

  // AHB registers and memories

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] status;
    logic [63:0] word;
    logic [63:0] written [0:23];
    int entries [0:23];
    int resp;
    power_on_reset(300.0);

    // check the reset values
    check_reset_values("after reset");
    check_irq("after reset");
    if (pwr_en !== 1'b0) fail("pwr_en is high after reset");
    ahb_transfer(REG_CTRL, 1'b0, 3'd2, 32'h0, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of CTRL ended %s", resp_name(resp)));
    note("regs: reset values checked");

    // check the writable fields
    for (int index = 0; index < REG_COUNT; index++) begin
      logic [15:0] addr;
      logic [31:0] mask;
      logic [31:0] value;
      addr = reg_addr(index);
      mask = reg_writable(addr);
      if (mask == 0) continue;
      write_reg(addr, 32'hFFFF_FFFF);
      check_reg(addr, mask, 32'hFFFF_FFFF, {"all ones into ", reg_name(addr)});
      write_reg(addr, 32'h0);
      check_reg(addr, 32'h0, 32'hFFFF_FFFF, {"zero into ", reg_name(addr)});
      value = rand32();
      write_reg(addr, value);
      check_reg(addr, value & mask, 32'hFFFF_FFFF, {"random value into ", reg_name(addr)});
      write_reg(addr, reg_reset(addr));
    end
    note("regs: read/write fields checked");

    // write the read-only registers
    write_reg(REG_ID, 32'hFFFF_FFFF);
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_BCAST_CHAN, 32'hFFFF_FFFF);
    write_reg(REG_BIST_FAIL, 32'hFFFF_FFFF);
    write_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_ERROR, 32'hFFFF_FFFF);
    check_reset_values("after writes to read-only registers");
    note("regs: read-only registers checked");

    // provoke ERROR responses
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_bus_error(REG_NCHAN, 1'b1, 3'(size), 32'h0000_0055, "size");
      expect_bus_error(REG_NCHAN, 1'b0, 3'(size), 32'h0, "size");
      expect_bus_error(MEM_POS + 16'h8, 1'b1, 3'(size), 32'h0000_0055, "size");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_bus_error(REG_SOUND + 16'(offset), 1'b1, 3'd2, 32'h0000_0055, "alignment");
      expect_bus_error(REG_SOUND + 16'(offset), 1'b0, 3'd2, 32'h0, "alignment");
      expect_bus_error(MEM_WGT + 16'(offset), 1'b1, 3'd2, 32'h0000_0055, "alignment");
      expect_bus_error(REG_SOUND + 16'(offset), 1'b1, 3'd0, 32'h0000_0055, "alignment");
    end
    begin
      logic [15:0] unmapped [0:9];
      unmapped = '{16'h0028, 16'h002C, 16'h0058, 16'h005C, 16'h00FC, 16'h0800, 16'h0FFC, 16'h3000, 16'h8000, 16'hFFFC};
      foreach (unmapped[index]) begin
        expect_bus_error(unmapped[index], 1'b1, 3'd2, 32'hFFFF_FFFF, "unmapped");
        expect_bus_error(unmapped[index], 1'b0, 3'd2, 32'h0, "unmapped");
      end
    end
    check_reset_values("after ERROR responses");
    note("regs: bus responses to bad sizes, alignments and addresses checked");

    // send idle and unselected transfers
    idle_transfer(REG_NCHAN, 32'd3);
    check_reg(REG_NCHAN, 32'd512, 32'hFFFF_FFFF, "NCHAN after IDLE and unselected transfers");

    // pipeline twelve transfers
    begin
      logic [15:0] addrs [0:11];
      bit          writes [0:11];
      logic [31:0] values [0:11];
      int          responses [0:11];
      addrs     = '{REG_NCHAN, REG_NCHAN, REG_SOUND, REG_SOUND, REG_ID, 16'h3000, REG_NCHAN, MEM_WGT + 16'h38, MEM_WGT + 16'h38, 16'h0058, REG_SOUND, REG_NCHAN};
      writes    = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1};
      values    = '{32'd5, 32'd5, 32'h1234, 32'h1234, ID_VALUE, 32'h0, 32'd5, 32'hCAFE_0007, 32'hCAFE_0007, 32'h0, 32'h1234, 32'd512};
      responses = '{RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_ERROR, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_ERROR, RESP_OKAY, RESP_OKAY};
      for (int index = 0; index < 12; index++) begin
        sequence_addr[index] = addrs[index];
        sequence_write[index] = writes[index];
        sequence_wdata[index] = values[index];
      end
      run_sequence(12);
      for (int index = 0; index < 12; index++) begin
        if (sequence_resp[index] != responses[index]) begin
          fail($sformatf("pipelined transfer %0d (%s of %s) ended %s", index, writes[index] ? "write" : "read", reg_name(addrs[index]), resp_name(sequence_resp[index])));
        end else if (!writes[index] && responses[index] == RESP_OKAY && sequence_rdata[index] !== values[index]) begin
          fail($sformatf("pipelined read %0d of %s gave %s, expected %s", index, reg_name(addrs[index]), hex32(sequence_rdata[index]), hex32(values[index])));
        end
      end
      write_reg(REG_SOUND, reg_reset(REG_SOUND));
      note("regs: twelve pipelined transfers checked");
    end

    // read back the memories, both ends of each and random entries
    entries[0:7] = '{0, 511, 255, 256, 510, 1, 257, 509};
    for (int index = 8; index < 24; index++) begin
      entries[index] = rand_below(512);
    end
    for (int index = 0; index < 24; index++) begin
      written[index] = {rand32() & 32'h7FFF_FFFF, rand32()};
      write_word64(index[0] ? MEM_WGT : MEM_POS, entries[index], written[index]);
    end
    for (int index = 0; index < 24; index++) begin
      bit later;
      later = 1'b0;
      for (int other = index + 1; other < 24; other++) begin
        if (entries[other] == entries[index] && other[0] == index[0]) later = 1'b1;
      end
      if (later) continue;
      read_word64(index[0] ? MEM_WGT : MEM_POS, entries[index], word);
      if (word !== written[index]) begin
        fail($sformatf("%s entry %0d reads %016h, written %016h", index[0] ? "u_wgt" : "u_pos", entries[index], word, written[index]));
      end
    end
    write_reg(MEM_POS + 16'h0, 32'h1234_5678);
    write_reg(MEM_WGT + 16'hFFC, 32'h0BAD_F00D);
    read_word64(MEM_POS, 0, word);
    if (word !== {written[0][63:32], 32'h1234_5678}) fail($sformatf("u_pos entry 0 reads %016h after a write of its low half", word));
    read_word64(MEM_WGT, 511, word);
    if (word[63:32] !== 32'h0BAD_F00D) fail($sformatf("u_wgt entry 511 reads %016h after a write of its high half", word));
    note("regs: u_pos and u_wgt read-back checked");

    // clear W1C bits and follow irq
    command(CMD_PASS_START);
    check_reg(REG_ERROR, ERR_REFUSED, 32'hFFFF_FFFF, "ERROR after PASS_START with the array off");
    check_irq("REFUSED with IRQ_ENABLE 0xF");
    write_reg(REG_ERROR, 32'h7);
    check_reg(REG_ERROR, ERR_REFUSED, 32'hFFFF_FFFF, "ERROR after writing 1 to its other bits");
    write_reg(REG_ERROR, 32'h0);
    check_reg(REG_ERROR, ERR_REFUSED, 32'hFFFF_FFFF, "ERROR after writing 0");
    write_reg(REG_IRQ_ENABLE, 32'h7);
    check_irq("REFUSED with IRQ_ENABLE 0x7");
    write_reg(REG_IRQ_ENABLE, 32'h8);
    check_irq("REFUSED with IRQ_ENABLE 0x8");
    write_reg(REG_IRQ_ENABLE, 32'hF);
    write_reg(REG_ERROR, ERR_REFUSED);
    check_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after W1C");
    check_irq("after clearing REFUSED");

    // refuse commands with the array off
    expect_refused(CMD_PWR_OFF, "PWR_OFF with the array off");
    expect_refused(CMD_BIST_START, "BIST_START with the array off");
    expect_refused(CMD_PASS_START, "PASS_START with the array off");
    expect_refused(CMD_PWR_ON | CMD_PWR_OFF, "two commands");
    expect_refused(CMD_PWR_ON | CMD_PASS_START, "two commands");
    expect_refused(CMD_PWR_ON | CMD_BIST_START, "two commands");
    expect_refused(32'hF, "four commands");
    check_reg(REG_STATUS, 32'h0000_0200, 32'hFFFF_FFFF, "STATUS after refused commands");
    if (pwr_en !== 1'b0) fail("pwr_en rose after a refused command");

    // refuse commands while powering up
    write_reg(REG_SETTLE, 32'd400);
    write_reg(REG_IRQ_STATUS, 32'h7);
    expect_accepted(CMD_PWR_ON, "PWR_ON");
    read_status(status);
    if (!status[ST_PWR_BUSY] || status[ST_ARRAY_ON]) fail($sformatf("STATUS %s just after PWR_ON, expected PWR_BUSY", hex32(status)));
    expect_refused(CMD_PWR_ON, "PWR_ON while powering up");
    expect_refused(CMD_PWR_OFF, "PWR_OFF while powering up");
    expect_refused(CMD_PASS_START, "PASS_START while powering up");
    expect_refused(CMD_BIST_START, "BIST_START while powering up");
    wait_status(32'h1 << ST_ARRAY_ON | 32'h1 << ST_PWR_BUSY, 32'h1 << ST_ARRAY_ON, 20000, "power-up");
    check_reg(REG_IRQ_STATUS, IRQ_PWR_DONE, 32'hFFFF_FFFF, "IRQ_STATUS after power-up");
    check_irq("PWR_DONE");
    write_reg(REG_IRQ_STATUS, 32'h3);
    check_reg(REG_IRQ_STATUS, IRQ_PWR_DONE, 32'hFFFF_FFFF, "IRQ_STATUS after writing 1 to its other bits");
    write_reg(REG_IRQ_STATUS, IRQ_PWR_DONE);
    check_reg(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after W1C");
    check_irq("after clearing PWR_DONE");
    expect_refused(CMD_PWR_ON, "PWR_ON with the array on");

    // refuse NCHAN out of range
    write_reg(REG_NCHAN, 32'd0);
    expect_refused(CMD_PASS_START, "PASS_START with NCHAN 0");
    write_reg(REG_NCHAN, 32'd513);
    expect_refused(CMD_PASS_START, "PASS_START with NCHAN 513");
    write_reg(REG_NCHAN, 32'd1023);
    expect_refused(CMD_PASS_START, "PASS_START with NCHAN 1023");
    check_reg(REG_STATUS, 32'h0000_0208, 32'hFFFF_FFFF, "STATUS after refused passes");

    // start a pass before its channel
    load_case("small");
    write_reg(REG_NCHAN, 32'd1);
    write_word64(MEM_WGT, 0, 64'h0);
    start_pass(EXPECT_ZERO, "PASS_START before any beat");
    read_status(status);
    if (!status[ST_PASS_BUSY] || !status[ST_ENGINE_BUSY] || !status[ST_INGEST_IDLE]) begin
      fail($sformatf("STATUS %s with a pass waiting for its channel", hex32(status)));
    end
    expect_refused(CMD_PASS_START, "PASS_START while PASS_BUSY");
    expect_refused(CMD_PWR_OFF, "PWR_OFF while ENGINE_BUSY");
    expect_refused(CMD_BIST_START, "BIST_START while ENGINE_BUSY");
    check_reg(REG_BCAST_CHAN, 32'h0, 32'hFFFF_FFFF, "BCAST_CHAN before the channel");
    source_start(0, 512, 0);
    wait_results(100000, "regs, pass of one channel");
    wait_status(32'h0000_0017, 32'h0, 20000, "regs, engine idle");
    check_reg(REG_BCAST_CHAN, 32'h1, 32'hFFFF_FFFF, "BCAST_CHAN after the pass");
    check_reg(REG_IRQ_STATUS, IRQ_PASS_DONE, 32'hFFFF_FFFF, "IRQ_STATUS after the pass");
    check_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after the pass");
    check_irq("PASS_DONE");
    write_reg(REG_IRQ_STATUS, IRQ_PASS_DONE);
    power_down("regs");
    check_reg(REG_STATUS, 32'h0000_0200, 32'hFFFF_FFFF, "STATUS after power-down");
  endtask

  // An IDLE transfer to a selected slave and a NONSEQ one with hsel low,
  // each with write data; both must get a zero-wait OKAY and do nothing.
  task automatic idle_transfer(input logic [15:0] addr, input logic [31:0] data);
    for (int kind = 0; kind < 2; kind++) begin
      @(posedge hclk);
      hsel <= kind == 0;
      htrans <= kind == 0 ? 2'b00 : 2'b10;
      haddr <= addr;
      hwrite <= 1'b1;
      hsize <= 3'd2;
      @(posedge hclk);
      hsel <= 1'b0;
      htrans <= 2'b00;
      hwdata <= data;
      @(posedge hclk_early);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("%s transfer got hreadyout %b hresp %b", kind == 0 ? "IDLE" : "unselected", hreadyout, hresp));
      end
      @(posedge hclk);
      hwdata <= '0;
    end
  endtask

  // Resets

  logic [31:0] shadow [0:REG_COUNT-1];
  logic [63:0] memory_shadow [0:3];

  task automatic shadow_to_reset();
    for (int index = 0; index < REG_COUNT; index++) begin
      shadow[index] = reg_reset(reg_addr(index));
    end
  endtask

  function automatic int shadow_index(input logic [15:0] addr);
    for (int index = 0; index < REG_COUNT; index++) begin
      if (reg_addr(index) == addr) return index;
    end
    return -1;
  endfunction

  // compare every register with the shadow
  task automatic check_shadow(input logic [31:0] status_mask, input string what);
    logic [31:0] data;
    for (int index = 0; index < REG_COUNT; index++) begin
      read_reg(reg_addr(index), data);
      if (reg_addr(index) == REG_STATUS) begin
        if ((data & status_mask) !== (shadow[index] & status_mask)) begin
          fail($sformatf("%s: STATUS reads %s, expected %s under %s", what, hex32(data), hex32(shadow[index]), hex32(status_mask)));
        end
      end else if (data !== shadow[index]) begin
        fail($sformatf("%s: %s reads %s, expected %s", what, reg_name(reg_addr(index)), hex32(data), hex32(shadow[index])));
      end
    end
  endtask

  // entries 5 and 6 of u_pos and u_wgt
  function automatic logic [15:0] shadow_memory_base(input int index);
    return index < 2 ? MEM_POS : MEM_WGT;
  endfunction

  task automatic snapshot_memory();
    for (int index = 0; index < 4; index++) begin
      read_word64(shadow_memory_base(index), 5 + index % 2, memory_shadow[index]);
    end
  endtask

  task automatic check_memory(input string what);
    logic [63:0] word;
    for (int index = 0; index < 4; index++) begin
      read_word64(shadow_memory_base(index), 5 + index % 2, word);
      if (word !== memory_shadow[index]) begin
        fail($sformatf("%s: %s entry %0d reads %016h, expected %016h", what, index < 2 ? "u_pos" : "u_wgt", 5 + index % 2, word, memory_shadow[index]));
      end
    end
  endtask

  // write non-reset values everywhere
  task automatic scramble_registers();
    for (int index = 0; index < REG_COUNT; index++) begin
      logic [15:0] addr;
      logic [31:0] value;
      addr = reg_addr(index);
      if (reg_writable(addr) == 0 || addr == REG_IRQ_ENABLE) continue;
      value = (rand32() | 32'h1) & reg_writable(addr);
      if (value == reg_reset(addr)) value = value ^ 32'h2;
      write_reg(addr, value);
      shadow[index] = value;
    end
  endtask

  task automatic test_resets();
    power_on_reset(min_reset_ns);
    shadow_to_reset();
    check_shadow(32'hFFFF_FFFF, "after a minimum-length reset of both from power-up");
    check_irq("after a minimum-length reset of both");
    load_case("small");
    resets_mid_traffic();
    resets_sweep();
    resets_release_apart();
    resets_random(4);
  endtask

  // Each reset alone and both together while a pass runs and the bus is busy.
  task automatic resets_mid_traffic();
    logic [31:0] data;
    int resp;
    int first_resp;
    int threshold;
    realtime offset;

    // apply hresetn alone during a pass
    power_up(32, "resets");
    write_case_registers("resets");
    write_case_memories("resets");
    snapshot_memory();
    shadow_to_reset();
    shadow[shadow_index(REG_SETTLE)] = 32;
    for (int index = 0; index < 11; index++) begin
      shadow[shadow_index(index < 3 ? REG_NCHAN + 16'(4 * index) : REG_ORIGIN + 16'(4 * (index - 3)))] = reg_words[index];
    end
    source_start(0, case_beats, 0);
    start_pass(EXPECT_PASS0, "resets, pass under hresetn");
    wait_clk(200 + rand_below(1000));
    offset = real'(rand_below(120));
    note($sformatf("resets: hresetn alone, %0.0f ns into a SETTLE write, %0d beats taken", offset, ingest_beats));
    fork
      ahb_transfer(REG_SETTLE, 1'b1, 3'd2, 32'd40, data, resp);
      begin
        @(ahb_address_taken);
        #(offset);
        pulse_resets(1'b0, 1'b1, min_reset_ns);
      end
    join
    wait_fabric_reset_end();
    ahb_transfer(REG_NCHAN, 1'b0, 3'd2, 32'h0, data, first_resp);
    if (first_resp != RESP_OKAY || data !== reg_words[0]) begin
      fail($sformatf("resets: first access after hresetn ended %s with %s, expected OKAY with %s", resp_name(first_resp), hex32(data), hex32(reg_words[0])));
    end
    read_reg(REG_SETTLE, data);
    if (data !== 32 && data !== 40) begin
      fail($sformatf("resets: SETTLE reads %0d after hresetn met its write of 40 over 32", data));
    end
    if (resp == RESP_OKAY && data !== 40) begin
      fail("resets: SETTLE write completed OKAY but did not take effect");
    end
    shadow[shadow_index(REG_SETTLE)] = data;
    wait_results_polling(200000, "resets, pass under hresetn");
    check_idle_after_case(0, "resets, pass under hresetn");
    shadow[shadow_index(REG_STATUS)] = 32'h0000_0208;
    shadow[shadow_index(REG_BCAST_CHAN)] = case_nchan;
    check_shadow(32'hFFFF_FFFF, "resets, registers after hresetn");
    check_memory("resets, memory after hresetn");

    // apply rst_n alone during the drain
    source_start(0, case_beats, 0);
    start_pass(EXPECT_PASS0, "resets, pass under rst_n");
    threshold = 100 + rand_below(3000);
    wait (result_index > threshold);
    offset = real'(rand_below(120));
    note($sformatf("resets: rst_n alone in the drain at beat %0d, %0.0f ns into a SOUND write", result_index, offset));
    core_reset_with_traffic(1'b0, offset);

    // apply both while a channel streams
    power_up(32, "resets");
    write_case_registers("resets");
    shadow[shadow_index(REG_SETTLE)] = 32;
    source_start(0, case_beats, 0);
    start_pass(EXPECT_PASS0, "resets, pass under both resets");
    threshold = ingest_beats + 600;
    wait (ingest_beats > threshold);
    offset = real'(rand_below(120));
    note($sformatf("resets: both resets while streaming, beat %0d", ingest_beats % 1024));
    core_reset_with_traffic(1'b1, offset);

    // recover without rewriting u_pos and u_wgt
    power_up(32, "resets");
    write_case_registers("resets");
    source_start(0, case_beats, 0);
    start_pass(EXPECT_PASS0, "resets, pass after recovery");
    wait_results_polling(200000, "resets, pass after recovery");
    check_idle_after_case(case_error_bits, "resets, pass after recovery");
  endtask

  task automatic core_reset_with_traffic(input bit fabric, input realtime offset);
    logic [31:0] data;
    int resp;
    int first_resp;
    realtime asserted;
    fork
      ahb_transfer(REG_SOUND, 1'b1, 3'd2, 32'h1234, data, resp);
      begin
        @(ahb_address_taken);
        #(offset);
        assert_resets(1'b1, fabric);
        asserted = $realtime;
        source_abort = 1'b1;
      end
    join

    // start accesses during rst_n
    if (!fabric) begin
      ahb_transfer(REG_NCHAN, 1'b1, 3'd2, 32'd77, data, resp);
      if (resp != RESP_ERROR) fail($sformatf("resets: write during rst_n ended %s, expected ERROR", resp_name(resp)));
      ahb_transfer(REG_ID, 1'b0, 3'd2, 32'h0, data, resp);
      if (resp != RESP_ERROR) fail($sformatf("resets: read during rst_n ended %s, expected ERROR", resp_name(resp)));
    end
    if ($realtime < asserted + min_reset_ns) begin
      #(asserted + min_reset_ns - $realtime);
    end
    release_resets(1'b1, fabric);

    // access in the first cycle after release
    if (fabric) begin
      wait_fabric_reset_end();
    end
    ahb_transfer(REG_TERM_SHIFT, 1'b1, 3'd2, 32'd5, data, first_resp);
    wait_hclk(6);
    shadow_to_reset();
    if (first_resp == RESP_OKAY) begin
      shadow[shadow_index(REG_TERM_SHIFT)] = 32'd5;
    end else if (first_resp == RESP_ABORT) begin
      fail("resets: first access after release was abandoned");
    end
    note($sformatf("resets: first access after release answered with hresp %0d", first_resp == RESP_OKAY ? 0 : 1));
    check_shadow(32'hFFFF_FFFF, fabric ? "resets, after both resets" : "resets, after rst_n");
    check_memory(fabric ? "resets, memory after both resets" : "resets, memory after rst_n");
    check_irq("resets, after core reset");
    if (pwr_en !== 1'b0) fail("resets: pwr_en high after rst_n");
    repeat (300) begin
      @(posedge clk_early);
      if (m_axis_tvalid) begin
        fail("resets: m_axis_tvalid high after rst_n abandoned the pass");
        break;
      end
    end
    source_abort = 1'b0;
  endtask

  // Reset at its minimum length started in every cycle of a crossing transfer.
  real sweep_step_ns;

  task automatic resets_sweep();
    realtime span;
    realtime started_at;
    string reset_label [0:2];
    string target_label [0:2];
    logic [31:0] data;
    int resp;
    int points;

    reset_label = '{"rst_n", "hresetn", "both resets"};
    target_label = '{"register write", "u_pos write", "register read"};

    // measure one transfer
    wait_hclk(4);
    started_at = $realtime;
    fork
      ahb_transfer(REG_SOUND, 1'b1, 3'd2, 32'h2AAB, data, resp);
      begin
        @(ahb_address_taken);
        started_at = $realtime;
      end
    join
    span = ahb_done_ns - started_at + 2.0 * HCLK_PERIOD_NS;
    sweep_step_ns = 4.1;
    points = int'(span / sweep_step_ns) + 1;
    note($sformatf("resets: a register write takes %0.1f ns from its address phase, sweeping %0d starts %0.1f ns apart",
                   ahb_done_ns - started_at, points, sweep_step_ns));

    pulse_resets(1'b1, 1'b0, min_reset_ns);
    wait_hclk(8);
    shadow_to_reset();
    snapshot_memory();
    check_shadow(32'hFFFF_FFFF, "resets, minimum-length rst_n after a pass");
    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit fabric;
      core = kind != 1;
      fabric = kind != 0;
      if (kind == 1) begin
        scramble_registers();
        command(CMD_PWR_OFF);
        shadow[shadow_index(REG_ERROR)] = ERR_REFUSED;
      end
      for (int target = 0; target < 3; target++) begin
        for (int point = 0; point < points; point++) begin
          sweep_once(core, fabric, target, real'(point) * sweep_step_ns + real'(rand_below(100)) / 100.0 - HCLK_PERIOD_NS);
        end
        note($sformatf("resets: %s swept over a %s", reset_label[kind], target_label[target]));
      end
    end
    write_reg(REG_ERROR, 32'hF);
    check_irq("resets, after the sweep");
  endtask

  // Offsets count from the edge that samples the address phase.
  task automatic sweep_once(input bit core, input bit fabric, input int target, input real offset);
    logic [15:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] first_value;
    int index;
    int resp;
    int first_resp;
    bit is_write;
    string what;
    string reset_name;
    string access_name;

    is_write = target != 2;
    if (target == 0) begin
      addr = REG_SOUND;
      index = shadow_index(addr);
      old_value = shadow[index];
      new_value = (old_value + 32'h1111) & 32'hFFFF;
    end else if (target == 1) begin
      addr = MEM_POS + 16'h28;
      old_value = memory_shadow[0][31:0];
      new_value = rand32();
      if (new_value == old_value) new_value = ~new_value;
    end else begin
      addr = REG_NCHAN;
      index = shadow_index(addr);
      old_value = shadow[index];
      new_value = old_value;
    end
    reset_name = core && fabric ? "both resets" : core ? "rst_n" : "hresetn";
    access_name = is_write ? "write" : "read";
    what = $sformatf("resets, %s %0.2f ns from the address edge of a %s of %s", reset_name, offset, access_name, reg_name(addr));

    first_value = 2 + (shadow[shadow_index(REG_TERM_SHIFT)] + 1) % 14;
    fork
      ahb_transfer(addr, is_write, 3'd2, new_value, data, resp);
      begin
        @(posedge hclk);
        #(offset + HCLK_PERIOD_NS > 0.0 ? offset + HCLK_PERIOD_NS : 0.0);
        pulse_resets(core, fabric, min_reset_ns);
      end
    join

    // access in the first cycle after release
    if (fabric) begin
      wait_fabric_reset_end();
    end
    ahb_transfer(REG_TERM_SHIFT, 1'b1, 3'd2, first_value, first_data, first_resp);
    wait_hclk(5);

    // work out the expected state
    if (core) begin
      for (int other = 0; other < REG_COUNT; other++) begin
        shadow[other] = reg_reset(reg_addr(other));
      end
    end
    if (first_resp == RESP_OKAY) begin
      shadow[shadow_index(REG_TERM_SHIFT)] = first_value;
    end else if (!core || first_resp == RESP_ABORT) begin
      fail($sformatf("%s: the first access after release ended %s", what, resp_name(first_resp)));
    end
    if (resp == RESP_OKAY && !is_write && data !== old_value) begin
      fail($sformatf("%s: read completed OKAY with %s, expected %s", what, hex32(data), hex32(old_value)));
    end

    // judge a transfer that met the reset early
    if (offset < -0.1) begin
      if (core && !fabric && resp != RESP_ERROR) begin
        fail($sformatf("%s: a transfer that starts in rst_n ended %s", what, resp_name(resp)));
      end
      new_value = old_value;
    end

    // judge the access under test
    if (target == 0) begin
      read_reg(addr, data);
      if (core) begin
        if (data !== reg_reset(addr)) fail($sformatf("%s: SOUND reads %s after rst_n", what, hex32(data)));
      end else if (data !== old_value && data !== new_value) begin
        fail($sformatf("%s: SOUND reads %s, neither %s nor %s", what, hex32(data), hex32(old_value), hex32(new_value)));
      end else if (resp == RESP_OKAY && data !== new_value) begin
        fail($sformatf("%s: SOUND write completed OKAY but reads %s", what, hex32(data)));
      end
      shadow[index] = core ? reg_reset(addr) : data;
    end else if (target == 1) begin
      read_reg(addr, data);
      if (data !== old_value && data !== new_value) begin
        fail($sformatf("%s: u_pos word reads %s, neither %s nor %s", what, hex32(data), hex32(old_value), hex32(new_value)));
      end else if (resp == RESP_OKAY && data !== new_value) begin
        fail($sformatf("%s: u_pos write completed OKAY but reads %s", what, hex32(data)));
      end
      memory_shadow[0][31:0] = data;
    end
    check_shadow(32'hFFFF_FFFF, what);
    check_memory(what);
  endtask

  // Short and long channels, and a core reset in mid-channel

  task automatic test_channels();
    int stop_beat;
    power_on_reset(300.0);
    load_case("channels");
    power_up(64, "channels");
    run_loaded_case(1'b0, 0, "channels");

    // reset the core at beat 200 of channel 0
    stop_beat = channel_first_beat[1];
    source_start(0, stop_beat, 0);
    wait (ingest_beats >= 200 + case_beats);
    @(posedge clk);
    #(1.0);
    note($sformatf("channels: rst_n with beat %0d of channel 0 offered", source_next));
    pulse_resets(1'b1, 1'b0, min_reset_ns);
    wait_hclk(6);
    for (int index = 0; index < REG_COUNT; index++) begin
      if (reg_addr(index) != REG_STATUS) begin
        check_reg(reg_addr(index), reg_reset(reg_addr(index)), 32'hFFFF_FFFF, "channels, after rst_n in mid-channel");
      end
    end
    wait_source_done(5000, "channels, rest of channel 0");

    // stage the rest as a short channel
    wait_status(32'hFFFF_FFFF, 32'h0000_0280, 2000, "channels, rest of channel 0 staged as a short channel");
    check_reg(REG_ERROR, ERR_SHORT_CHAN, 32'hFFFF_FFFF, "channels, ERROR after the rest of channel 0");
    write_reg(REG_ERROR, ERR_SHORT_CHAN);

    // flush the fragment and rerun the case
    power_up(64, "channels");
    write_case_registers("channels");
    flush_one_channel("channels, fragment");
    write_reg(REG_NCHAN, reg_words[0]);
    write_case_weights(0);
    source_start(0, case_beats, 0);
    start_pass(EXPECT_PASS0, "channels, pass after recovery");
    wait_results_polling(200000, "channels, pass after recovery");
    wait_source_done(1000, "channels, pass after recovery");
    check_idle_after_case(case_error_bits, "channels, pass after recovery");
  endtask

  // Out-of-range voxels

  task automatic test_range();
    power_on_reset(300.0);
    load_case("range");
    power_up(64, "range");
    run_loaded_case(1'b1, 0, "range");

    // Put the detector at px = -2^20 with every origin at 0, so that every
    // voxel of every brick has D >= 2^40. SOUND = 1 keeps every sample
    // index near 0, so only the D rule can take the voxels out of range.
    load_case("small");
    write_reg(REG_NCHAN, 32'd1);
    write_reg(REG_SOUND, 32'd1);
    write_reg(REG_TERM_SHIFT, 32'd0);
    for (int index = 0; index < 8; index++) begin
      write_reg(REG_ORIGIN + 16'(4 * index), 32'h0);
    end
    write_word64(MEM_POS, 0, 64'h0000_0000_0010_0000);
    write_word64(MEM_WGT, 0, 64'hFFFF_FFFF_FFFF_FFFF);
    source_start(0, 512, 0);
    start_pass(EXPECT_ZERO, "range, every voxel at D >= 2^40");
    wait_results(200000, "range, every voxel at D >= 2^40");
    wait_status(32'h0000_0017, 32'h0, 20000, "range, engine idle");
    check_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "range, ERROR after the far pass");
    write_reg(REG_IRQ_STATUS, IRQ_PASS_DONE);
    note("range: every voxel at D >= 2^40 gave 0");

    // change every pass setting for the next pass
    run_loaded_case(1'b0, 0, "range, then small");
  endtask

  // Random back-pressure on both streams

  task automatic test_backpressure();
    power_on_reset(300.0);
    load_case(case_name == "" ? "small" : case_name);
    power_up(64, "backpressure");
    ready_mode = READY_RANDOM;
    ready_pct = 55;
    run_loaded_case(1'b0, 35, "backpressure");
    ready_mode = READY_ALWAYS;
  endtask

  // Trace-bank writes under continuous reads

  // Every write of channels 1 to 7 into the bank that the walk reads is
  // forced, 9 cycles a word, which bounds the pass at 18,870 cycles. The
  // bound allows 2% over that.
  localparam int BANKS_BOUND_CYCLES = 19250;

  task automatic test_banks();
    longint cycles;
    power_on_reset(300.0);
    load_case("banks");
    power_up(64, "banks");
    write_case_registers("banks");
    write_case_memories("banks");

    // fill both stage buffers, then start
    source_start(0, case_beats, 0);
    wait_status(32'h1 << ST_STAGE0_FULL | 32'h1 << ST_STAGE1_FULL, 32'h1 << ST_STAGE0_FULL | 32'h1 << ST_STAGE1_FULL,
                20000, "banks, both stage buffers full");
    start_pass(EXPECT_PASS0, "banks, PASS_START");
    wait_results_polling(400000, "banks");
    wait_source_done(1000, "banks");
    check_idle_after_case(case_error_bits, "banks");

    // time the pass against the write-wait rule
    if (pass_first_valid_cycle.size() < 1) begin
      fail("banks: no first m_axis_tvalid seen");
      return;
    end
    cycles = pass_first_valid_cycle[0] - pass_start_cycle[0];
    note($sformatf("banks: %0d channels in %0d cycles from PASS_START to the first result, bound %0d",
                   case_nchan, cycles, BANKS_BOUND_CYCLES));
    $display("FIGURE banks_cycles %0d", cycles);
    if (cycles > BANKS_BOUND_CYCLES) begin
      fail($sformatf("banks: the pass took %0d cycles, more than the %0d that the write-wait rule allows", cycles, BANKS_BOUND_CYCLES));
    end
  endtask

  // Pass boundary with the weights rewritten during the pass

  task automatic test_boundary();
    longint boundary;
    power_on_reset(300.0);
    load_case("boundary");
    power_up(64, "boundary");
    write_case_registers("boundary");
    write_case_memories("boundary");
    source_start(0, case_beats, 0);
    wait_status(32'h1 << ST_STAGE0_FULL | 32'h1 << ST_STAGE1_FULL, 32'h1 << ST_STAGE0_FULL | 32'h1 << ST_STAGE1_FULL,
                20000, "boundary, both stage buffers full");
    start_pass(EXPECT_PASS0, "boundary, PASS_START 0");
    expect_refused(CMD_PASS_START, "boundary, PASS_START while PASS_BUSY");
    rewrite_weights_during_pass(1, "boundary");
    wait_status(32'h1 << ST_PASS_BUSY, 32'h0, 200000, "boundary, PASS_BUSY low");
    start_pass(EXPECT_PASS1, "boundary, PASS_START 1");
    wait_results_polling(400000, "boundary");
    wait_source_done(1000, "boundary");
    check_idle_after_case(case_error_bits, "boundary");
    if (pass_first_valid_cycle.size() < 2) begin
      fail("boundary: the first beats of both passes were not seen");
      return;
    end
    boundary = pass_first_valid_cycle[1] - pass_first_valid_cycle[0] - longint'(case_nchan) * PEAK_CHANNEL_CYCLES;
    note($sformatf("boundary: PASS_START 1 came %0d cycles after PASS_START 0; first beats %0d cycles apart",
                   pass_start_cycle[1] - pass_start_cycle[0], pass_first_valid_cycle[1] - pass_first_valid_cycle[0]));
    $display("FIGURE boundary_cycles %0d", boundary);
  endtask

  // Power sequence, faults and the board's stale pwr_good

  task automatic test_power();
    logic [31:0] status;
    realtime requested;
    realtime risen;
    realtime done_at;
    real lower;
    real upper;
    int settle;
    power_on_reset(300.0);
    load_case("small");

    // read everything with the array off
    known_checks_on = 1'b1;
    check_reset_values("power, array off after reset");
    if (pwr_en !== 1'b0) fail("power: pwr_en high after reset");

    // time the power-up at the ports
    settle = 100;
    write_reg(REG_SETTLE, settle);
    write_reg(REG_IRQ_ENABLE, IRQ_PWR_DONE);
    command(CMD_PWR_ON);
    requested = ahb_done_ns;
    read_status(status);
    if (!status[ST_PWR_BUSY]) fail($sformatf("power: STATUS %s during power-up", hex32(status)));
    wait (pwr_good === 1'b1);
    risen = $realtime;
    wait (irq === 1'b1);
    done_at = $realtime;
    lower = real'(settle + 20) * clk_period_ns;
    upper = real'(settle + 20 + 8) * clk_period_ns + 4.0 * HCLK_PERIOD_NS;
    note($sformatf("power: pwr_good %0.1f ns after PWR_ON, PWR_DONE on irq %0.1f ns after pwr_good (bounds %0.1f to %0.1f)",
                   risen - requested, done_at - risen, lower, upper));
    if (done_at - risen < lower || done_at - risen > upper) begin
      fail($sformatf("power: PWR_DONE %0.1f ns after pwr_good, expected %0.1f to %0.1f", done_at - risen, lower, upper));
    end
    check_reg(REG_STATUS, 32'h0000_0208, 32'hFFFF_FFFF, "power, STATUS with the array on");
    write_reg(REG_IRQ_STATUS, IRQ_PWR_DONE);
    write_reg(REG_IRQ_ENABLE, 32'hF);
    expect_refused(CMD_PWR_ON, "power, PWR_ON with the array on");

    // refuse power-down while busy
    write_case_registers("power");
    write_case_memories("power");
    source_start(0, case_beats, 0);
    start_pass(EXPECT_PASS0, "power, pass");
    expect_refused(CMD_PWR_OFF, "power, PWR_OFF while PASS_BUSY");
    wait (result_index > 500);
    expect_refused(CMD_PWR_OFF, "power, PWR_OFF during the drain");
    if (pwr_en !== 1'b1) fail("power: pwr_en fell after a refused PWR_OFF");
    wait_results_polling(200000, "power, pass");
    check_idle_after_case(0, "power, pass");

    // power up against a stale pwr_good
    board_fall_cycles = 300;
    write_reg(REG_IRQ_STATUS, IRQ_PWR_DONE);
    command(CMD_PWR_OFF);
    requested = ahb_address_ns;
    wait (pwr_en === 1'b0);
    if ($realtime - requested < 6.0 * clk_period_ns) begin
      fail($sformatf("power: pwr_en fell %0.1f ns after PWR_OFF, before the clamps, reset and inputs", $realtime - requested));
    end
    wait_status(32'h1 << ST_PWR_BUSY | 32'h1 << ST_ARRAY_ON, 32'h0, 2000, "power, power-down");
    check_reg(REG_IRQ_STATUS, IRQ_PWR_DONE, IRQ_PWR_DONE, "power, PWR_DONE after power-down");
    write_reg(REG_IRQ_STATUS, IRQ_PWR_DONE);
    check_reset_values_off("power, array off");
    if (pwr_good !== 1'b1) fail("power: the board model dropped pwr_good too early for the stale case");
    note("power: PWR_ON while pwr_good is still high from the last power-down");
    expect_accepted(CMD_PWR_ON, "power, PWR_ON with a stale pwr_good");
    wait (pwr_good === 1'b0);
    note($sformatf("power: pwr_good fell at %0.1f ns, pwr_en is %b", $realtime, pwr_en));
    wait (pwr_en === 1'b1);
    note($sformatf("power: pwr_en rose %0.1f ns after pwr_good fell", $realtime - pwr_good_fall_ns));
    wait_status(32'h1 << ST_ARRAY_ON | 32'h1 << ST_PWR_BUSY, 32'h1 << ST_ARRAY_ON, 20000, "power, power-up after a stale pwr_good");
    board_fall_cycles = 8;
    write_reg(REG_IRQ_STATUS, IRQ_PWR_DONE);

    // fault the supply in a stalled drain
    source_start(0, case_beats, 0);
    start_pass(EXPECT_PASS0, "power, pass under a fault");
    wait (result_index > 1000);
    ready_mode = READY_LOW;
    wait_clk(40);
    board_fault = 1'b1;
    wait (pwr_good === 1'b0);
    risen = $realtime;
    wait (pwr_en === 1'b0);
    note($sformatf("power: fault, pwr_en fell %0.1f ns after pwr_good", $realtime - risen));
    if ($realtime - risen > 6.0 * clk_period_ns) fail($sformatf("power: pwr_en fell %0.1f ns after pwr_good fell", $realtime - risen));
    wait_clk(20);
    read_status(status);
    if (status[ST_ARRAY_ON] || status[ST_PASS_BUSY] || status[ST_DRAIN_BUSY] || status[ST_ENGINE_BUSY] || status[ST_PWR_BUSY]) begin
      fail($sformatf("power: STATUS %s after a fault, expected array off and pass and drain abandoned", hex32(status)));
    end
    check_reg(REG_ERROR, ERR_PWR_FAULT, 32'hFFFF_FFFF, "power, ERROR after the fault");
    check_irq("power, fault");
    ready_mode = READY_ALWAYS;
    wait_clk(200);
    abandon_results("power fault");
    repeat (400) begin
      @(posedge clk_early);
      if (m_axis_tvalid) begin
        fail("power: m_axis_tvalid high long after a fault abandoned the drain");
        break;
      end
    end
    write_reg(REG_ERROR, ERR_PWR_FAULT);
    board_fault = 1'b0;

    // fault the supply in the SETTLE count
    write_reg(REG_SETTLE, 32'd300);
    command(CMD_PWR_ON);
    wait (pwr_good === 1'b1);
    wait_clk(100);
    board_fault = 1'b1;
    wait (pwr_good === 1'b0);
    risen = $realtime;
    wait (pwr_en === 1'b0);
    if ($realtime - risen > 6.0 * clk_period_ns) fail($sformatf("power: pwr_en fell %0.1f ns after pwr_good fell in power-up", $realtime - risen));
    wait_clk(20);
    read_status(status);
    if (status[ST_ARRAY_ON] || status[ST_PWR_BUSY]) fail($sformatf("power: STATUS %s after a fault in power-up", hex32(status)));
    check_reg(REG_ERROR, ERR_PWR_FAULT, ERR_PWR_FAULT, "power, ERROR after a fault in power-up");
    write_reg(REG_ERROR, 32'hF);
    write_reg(REG_IRQ_STATUS, 32'h7);
    board_fault = 1'b0;

    // recover and run a pass
    power_up(64, "power, after the faults");
    source_start(0, case_beats, 0);
    start_pass(EXPECT_PASS0, "power, pass after the faults");
    wait_results_polling(200000, "power, pass after the faults");
    check_idle_after_case(0, "power, pass after the faults");
    power_down("power");

    // force the array on in test mode, with the core reachable
    test_mode = 1'b1;
    wait_clk(4);
    if (pwr_en !== 1'b1) fail("power: pwr_en low in test mode");
    write_reg(REG_NCHAN, 32'd7);
    check_reg(REG_NCHAN, 32'd7, 32'hFFFF_FFFF, "power, register access in test mode");
    test_mode = 1'b0;
    wait_clk(4);
    if (pwr_en !== 1'b0) fail("power: pwr_en high after test mode with the array off");
    note("power: test mode forces pwr_en and keeps the register crossing out of reset");
  endtask

  // read every register with the array off
  task automatic check_reset_values_off(input string what);
    logic [31:0] data;
    for (int index = 0; index < REG_COUNT; index++) begin
      read_reg(reg_addr(index), data);
    end
    check_reg(REG_STATUS, 32'h0000_0200, 32'hFFFF_FFFF, what);
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, what);
  endtask

  // Memory BIST

  task automatic run_bist(input string what, input logic [31:0] expected_fail);
    logic [31:0] status;
    int beats;
    longint start;
    write_reg(REG_IRQ_STATUS, IRQ_BIST_DONE);
    expect_accepted(CMD_BIST_START, what);
    read_status(status);
    if (!status[ST_BIST_BUSY]) fail($sformatf("%s: STATUS %s just after BIST_START", what, hex32(status)));
    beats = ingest_beats;
    start = clk_cycle;
    forever begin
      read_status(status);
      if (ingest_beats != beats && status[ST_BIST_BUSY]) begin
        fail($sformatf("%s: %0d ingest beats taken while BIST runs", what, ingest_beats - beats));
        beats = ingest_beats;
      end
      if (!status[ST_BIST_BUSY]) break;
      if (clk_cycle - start > 40000) begin
        fail($sformatf("%s: BIST still busy after %0d cycles", what, clk_cycle - start));
        break;
      end
      wait_clk(200);
      beats = ingest_beats;
    end
    note($sformatf("%s: BIST done in about %0d cycles", what, clk_cycle - start));
    check_reg(REG_IRQ_STATUS, IRQ_BIST_DONE, IRQ_BIST_DONE, {what, ", BIST_DONE"});
    check_reg(REG_BIST_FAIL, expected_fail, 32'hFFFF_FFFF, {what, ", BIST_FAIL"});
    read_status(status);
    if (status[ST_BIST_PASS] != (expected_fail == 0) || status[ST_BIST_BUSY] || !status[ST_ARRAY_ON]) begin
      fail($sformatf("%s: STATUS %s after BIST", what, hex32(status)));
    end
    write_reg(REG_IRQ_STATUS, IRQ_BIST_DONE);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [63:0] word;
    string stuck_cell;
    int stuck_bit;
    power_on_reset(300.0);
    load_case("small");
    expect_refused(CMD_BIST_START, "bist, BIST_START with the array off");
    power_up(64, "bist");
    write_case_registers("bist");

    // run March C- and try everything else
    write_reg(REG_IRQ_STATUS, IRQ_BIST_DONE);
    expect_accepted(CMD_BIST_START, "bist");
    read_status(status);
    if (!status[ST_BIST_BUSY]) fail($sformatf("bist: STATUS %s just after BIST_START", hex32(status)));
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "bist, ID during BIST");
    write_reg(REG_IRQ_ENABLE, 32'h7);
    check_reg(REG_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "bist, IRQ_ENABLE written during BIST");
    write_reg(REG_IRQ_ENABLE, 32'hF);
    expect_bus_error(MEM_POS + 16'h18, 1'b1, 3'd2, 32'h1234_5678, "bist, u_pos write during BIST");
    expect_bus_error(MEM_WGT + 16'h18, 1'b0, 3'd2, 32'h0, "bist, u_wgt read during BIST");
    expect_refused(CMD_PASS_START, "bist, PASS_START during BIST");
    expect_refused(CMD_PWR_OFF, "bist, PWR_OFF during BIST");
    if (pwr_en !== 1'b1) fail("bist: pwr_en fell during BIST");
    source_start(0, case_beats, 0);
    begin
      int beats;
      longint start;
      beats = ingest_beats;
      start = clk_cycle;
      forever begin
        read_status(status);
        if (ingest_beats != beats && status[ST_BIST_BUSY]) begin
          fail($sformatf("bist: %0d ingest beats taken while BIST runs", ingest_beats - beats));
        end
        if (!status[ST_BIST_BUSY]) break;
        if (clk_cycle - start > 40000) begin
          fail("bist: BIST still busy after 40000 cycles");
          break;
        end
        wait_clk(200);
        beats = ingest_beats;
      end
      note($sformatf("bist: March C- done about %0d cycles after the first poll", clk_cycle - start));
    end
    check_reg(REG_IRQ_STATUS, IRQ_BIST_DONE, IRQ_BIST_DONE, "bist, BIST_DONE");
    check_reg(REG_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "bist, BIST_FAIL");
    check_reg(REG_STATUS, 32'h1 << ST_BIST_PASS | 32'h1 << ST_ARRAY_ON, 32'h1 << ST_BIST_PASS | 32'h1 << ST_ARRAY_ON | 32'h1 << ST_BIST_BUSY,
              "bist, STATUS after BIST");
    check_irq("bist, BIST_DONE");
    write_reg(REG_IRQ_STATUS, IRQ_BIST_DONE);

    // read the memories after BIST
    for (int entry = 0; entry < 512; entry += 73) begin
      read_word64(MEM_POS, entry, word);
      if (word !== 64'h0) fail($sformatf("bist: u_pos entry %0d reads %016h after BIST", entry, word));
      read_word64(MEM_WGT, entry, word);
      if (word !== 64'h0) fail($sformatf("bist: u_wgt entry %0d reads %016h after BIST", entry, word));
    end
    read_word64(MEM_POS, 3, word);
    if (word !== 64'h0) fail($sformatf("bist: u_pos entry 3 reads %016h after a write refused during BIST", word));

    // request BIST in a stalled drain
    write_case_memories("bist");
    start_pass(EXPECT_PASS0, "bist, pass after BIST");
    wait (result_index > 300);
    ready_mode = READY_LOW;
    wait_clk(30);
    read_status(status);
    if (!status[ST_DRAIN_BUSY]) fail($sformatf("bist: STATUS %s with the drain stalled", hex32(status)));
    expect_refused(CMD_BIST_START, "bist, BIST_START during the drain");
    read_status(status);
    if (status[ST_BIST_BUSY]) fail("bist: BIST runs after a refused BIST_START");
    ready_mode = READY_ALWAYS;
    wait_results_polling(200000, "bist, pass after BIST");
    check_idle_after_case(0, "bist, pass after BIST");

    // request BIST with ingest busy
    source_start(0, 100, 0);
    wait_source_done(2000, "bist, part of a channel");
    wait_clk(10);
    expect_refused(CMD_BIST_START, "bist, BIST_START with ingest mid-channel");
    source_start(100, 512, 0);
    wait_source_done(2000, "bist, rest of the channel");
    wait_clk(10);
    read_status(status);
    if (!(status[ST_STAGE0_FULL] || status[ST_STAGE1_FULL])) fail($sformatf("bist: STATUS %s with a channel staged", hex32(status)));
    expect_refused(CMD_BIST_START, "bist, BIST_START with a channel staged");
    flush_one_channel("bist, staged channel");
    write_reg(REG_NCHAN, reg_words[0]);

    // fault the supply in the middle of March C-
    bist_under_fault();

    // run BIST again once idle
    run_bist("bist, second March C-", 32'h0);
    write_case_memories("bist");
    source_start(0, case_beats, 0);
    start_pass(EXPECT_PASS0, "bist, pass after the second BIST");
    wait_results_polling(200000, "bist, pass after the second BIST");
    check_idle_after_case(0, "bist, pass after the second BIST");

    // Run March C- once more on a stuck cell. The SRAM model holds the cell
    // stuck from the BIST entry in the last field of +sram_fault, which must
    // be 4, so that the three BIST starts above see sound macros.
    if ($value$plusargs("sram_fault=%s", stuck_cell)) begin
      stuck_bit = stuck_cell_fail_bit(stuck_cell);
      if (stuck_bit < 0) begin
        fail($sformatf("bist: +sram_fault=%s names no macro of the BIST_FAIL bit order", stuck_cell));
      end else begin
        note($sformatf("bist: March C- with +sram_fault=%s, BIST_FAIL bit %0d expected", stuck_cell, stuck_bit));
        run_bist("bist, March C- with a stuck cell", 32'h1 << stuck_bit);
      end
    end
  endtask

  // BIST_FAIL bit of the macro that +sram_fault names
  function automatic int stuck_cell_fail_bit(input string setting);
    string top_macros [0:3];
    string part_macros [0:3];
    string name;
    int name_end;
    top_macros = '{"u_stage0", "u_stage1", "u_pos", "u_wgt"};
    part_macros = '{"u_trace0", "u_trace1", "u_voxel0", "u_voxel1"};
    name_end = 0;
    while (name_end < setting.len() && setting[name_end] != ":") name_end++;
    name = setting.substr(0, name_end - 1);
    for (int macro = 0; macro < 4; macro++) begin
      if (name == {top_macros[macro], ".u_macro"}) return macro;
    end
    for (int part = 0; part < 4; part++) begin
      for (int macro = 0; macro < 4; macro++) begin
        if (name == $sformatf("u_part%0d.%s.u_macro", part, part_macros[macro])) return 4 + 4 * part + macro;
      end
    end
    return -1;
  endfunction

  // A supply fault ends BIST at once with every BIST_FAIL bit set, since
  // macros that lost their supply were not tested.
  task automatic bist_under_fault();
    logic [31:0] status;
    realtime fell;
    write_reg(REG_IRQ_STATUS, IRQ_BIST_DONE);
    expect_accepted(CMD_BIST_START, "bist, BIST_START before a fault");
    wait_clk(1500 + rand_below(1000));
    note("bist: supply fault during March C-");
    board_fault = 1'b1;
    wait (pwr_good === 1'b0);
    fell = $realtime;
    wait (pwr_en === 1'b0);
    if ($realtime - fell > 6.0 * clk_period_ns) fail($sformatf("bist: pwr_en fell %0.1f ns after pwr_good fell in BIST", $realtime - fell));
    wait_clk(20);
    read_status(status);
    if (status[ST_BIST_BUSY] || status[ST_BIST_PASS] || status[ST_ARRAY_ON] || status[ST_PWR_BUSY]) begin
      fail($sformatf("bist: STATUS %s after a fault in BIST, expected BIST ended, not passed, array off", hex32(status)));
    end
    check_reg(REG_BIST_FAIL, 32'h000F_FFFF, 32'hFFFF_FFFF, "bist, BIST_FAIL after a fault in BIST");
    check_reg(REG_ERROR, ERR_PWR_FAULT, 32'hFFFF_FFFF, "bist, ERROR after a fault in BIST");
    check_reg(REG_IRQ_STATUS, IRQ_BIST_DONE, IRQ_BIST_DONE | IRQ_PWR_DONE, "bist, BIST_DONE and no PWR_DONE after a fault in BIST");
    write_reg(REG_ERROR, ERR_PWR_FAULT);
    write_reg(REG_IRQ_STATUS, 32'h7);
    board_fault = 1'b0;
    power_up(64, "bist, after the fault");
  endtask

  // Both resets released apart: hresetn first and rst_n up to two hclk
  // periods later, with a SOUND write whose address phase is on the third
  // hclk edge after hresetn rises. An ERROR leaves SOUND at its reset value,
  // and an OKAY writes it.
  task automatic resets_release_apart();
    logic [31:0] data;
    logic [31:0] expected;
    int resp;
    real delay;
    string what;
    for (int point = 0; point < 16; point++) begin
      delay = real'(point) * 1.7 + real'(rand_below(100)) / 100.0;
      what = $sformatf("resets, rst_n released %0.2f ns after hresetn", delay);
      assert_resets(1'b1, 1'b1);
      #(min_reset_ns);
      release_resets(1'b0, 1'b1);
      fork
        begin
          #(delay);
          release_resets(1'b1, 1'b0);
        end
        begin
          wait_fabric_reset_end();
          ahb_transfer(REG_SOUND, 1'b1, 3'd2, 32'h1234, data, resp);
        end
      join
      wait_hclk(6);
      read_reg(REG_SOUND, data);
      expected = resp == RESP_OKAY ? 32'h1234 : reg_reset(REG_SOUND);
      if (resp == RESP_ABORT) begin
        fail($sformatf("%s: the SOUND write on the third edge was abandoned", what));
      end else if (data !== expected) begin
        fail($sformatf("%s: the SOUND write on the third edge ended %s and SOUND reads %s, expected %s", what, resp_name(resp),
                       hex32(data), hex32(expected)));
      end
    end
    note("resets: both resets released apart, a write on the third edge after hresetn");
  endtask

  // Minimum-length resets of a random kind at a random time of a pass:
  // streaming, processing or draining, with the bus idle or busy.
  task automatic resets_random(input int count);
    logic [31:0] data;
    int kind;
    int delay;
    int resp;
    string label;
    string kind_label [0:2];
    kind_label = '{"rst_n", "hresetn", "both resets"};
    power_up(32, "resets, random");
    write_case_registers("resets, random");
    write_case_memories("resets, random");
    snapshot_memory();
    for (int round = 0; round < count; round++) begin
      kind = rand_below(3);
      delay = rand_below(12000);
      label = $sformatf("resets, random %0d (%s after %0d cycles)", round, kind_label[kind], delay);
      source_start(0, case_beats, 0);
      start_pass(EXPECT_PASS0, label);
      wait_clk(delay);
      note($sformatf("%s: %0d beats taken, result beat %0d", label, ingest_beats, result_index));
      if (kind != 1) begin
        source_abort = 1'b1;
      end
      fork
        if (rand_below(2) == 0) begin
          ahb_transfer(REG_STATUS, 1'b0, 3'd2, 32'h0, data, resp);
        end
        begin
          #(real'(rand_below(2000)) / 100.0);
          pulse_resets(kind != 1, kind != 0, min_reset_ns);
        end
      join
      if (kind == 1) begin
        wait_fabric_reset_end();
        check_reg(REG_NCHAN, reg_words[0], 32'hFFFF_FFFF, {label, ", first access after release"});
        wait_results_polling(200000, label);
        wait_source_done(1000, label);
        check_idle_after_case(0, label);
      end else begin
        wait_hclk(6);
        for (int index = 0; index < REG_COUNT; index++) begin
          check_reg(reg_addr(index), reg_reset(reg_addr(index)), 32'hFFFF_FFFF, {label, ", after release"});
        end
        check_memory(label);
        source_abort = 1'b0;
        power_up(32, label);
        write_case_registers(label);
      end
    end
    source_start(0, case_beats, 0);
    start_pass(EXPECT_PASS0, "resets, random, last pass");
    wait_results_polling(200000, "resets, random, last pass");
    check_idle_after_case(0, "resets, random, last pass");
  endtask
