// Host procedures

  longint pass_start_cycle [$];

  // power the array up
  task automatic power_up(input int settle, input string what);
    write_reg(REG_SETTLE, settle);
    write_reg(REG_IRQ_STATUS, IRQ_PWR_DONE);
    expect_accepted(CMD_PWR_ON, what);
    wait_status(32'h1 << ST_ARRAY_ON | 32'h1 << ST_PWR_BUSY, 32'h1 << ST_ARRAY_ON, 20000 + 4 * settle, what);
    check_reg(REG_IRQ_STATUS, IRQ_PWR_DONE, IRQ_PWR_DONE, {what, ", PWR_DONE after power-up"});
    write_reg(REG_IRQ_STATUS, IRQ_PWR_DONE);
    if (pwr_en !== 1'b1) begin
      fail({what, ": pwr_en is not high with the array on"});
    end
    note({what, ": array on"});
  endtask

  task automatic power_down(input string what);
    write_reg(REG_IRQ_STATUS, IRQ_PWR_DONE);
    expect_accepted(CMD_PWR_OFF, what);
    wait_status(32'h1 << ST_ARRAY_ON | 32'h1 << ST_PWR_BUSY, 32'h0, 2000, what);
    check_reg(REG_IRQ_STATUS, IRQ_PWR_DONE, IRQ_PWR_DONE, {what, ", PWR_DONE after power-down"});
    write_reg(REG_IRQ_STATUS, IRQ_PWR_DONE);
    if (pwr_en !== 1'b0) begin
      fail({what, ": pwr_en is not low with the array off"});
    end
    note({what, ": array off"});
  endtask

  // write the case's pass registers
  task automatic write_case_registers(input string what);
    write_reg(REG_NCHAN, reg_words[0]);
    write_reg(REG_SOUND, reg_words[1]);
    write_reg(REG_TERM_SHIFT, reg_words[2]);
    for (int index = 0; index < 8; index++) begin
      write_reg(REG_ORIGIN + 16'(4 * index), reg_words[3 + index]);
    end
    note($sformatf("%s: registers of case %s written", what, loaded_case));
  endtask

  task automatic write_case_weights(input int pass);
    for (int entry = 0; entry < case_nchan; entry++) begin
      write_word64(MEM_WGT, entry, pass == 0 ? wgt0_words[entry] : wgt1_words[entry]);
    end
  endtask

  task automatic write_case_memories(input string what);
    for (int entry = 0; entry < case_nchan; entry++) begin
      write_word64(MEM_POS, entry, pos_words[entry]);
    end
    write_case_weights(0);
    note($sformatf("%s: u_pos and u_wgt entries 0 to %0d written", what, case_nchan - 1));
  endtask

  // start a pass and keep its start time
  task automatic start_pass(input int kind, input string what);
    expect_pass(kind);
    expect_accepted(CMD_PASS_START, what);
    pass_start_cycle.push_back(ahb_done_cycle);
  endtask

  // Write pass p+1's weights as BCAST_CHAN allows, then start pass p+1 as
  // soon as PASS_BUSY is low.
  task automatic rewrite_weights_during_pass(input int next_pass, input string what);
    logic [31:0] bcast;
    logic [31:0] last_bcast;
    longint start;
    last_bcast = 0;
    start = clk_cycle;
    for (int entry = 0; entry < case_nchan; entry++) begin
      forever begin
        read_reg(REG_BCAST_CHAN, bcast);
        if (bcast < last_bcast || bcast > case_nchan) begin
          fail($sformatf("%s: BCAST_CHAN went from %0d to %0d with NCHAN %0d", what, last_bcast, bcast, case_nchan));
        end
        last_bcast = bcast;
        if (bcast > entry) begin
          break;
        end
        if (clk_cycle - start > 200000) begin
          fail($sformatf("%s: BCAST_CHAN stays at %0d", what, bcast));
          return;
        end
      end
      write_word64(MEM_WGT, entry, next_pass == 1 ? wgt1_words[entry] : wgt0_words[entry]);
    end
    note($sformatf("%s: weights of pass %0d written during the broadcast (BCAST_CHAN %0d)", what, next_pass, last_bcast));
  endtask

  // check the state after the last pass
  task automatic check_idle_after_case(input logic [31:0] expected_error, input string what);
    logic [31:0] status;
    logic [31:0] error_bits;
    wait_status(32'h0000_0017, 32'h0, 20000, {what, ", engine idle"});
    read_status(status);
    if (status[ST_ARRAY_ON] !== 1'b1 || status[ST_INGEST_IDLE] !== 1'b1 || status[ST_STAGE0_FULL] || status[ST_STAGE1_FULL] || status[ST_BIST_BUSY]) begin
      fail($sformatf("%s: STATUS %s after the last pass, expected array on, ingest idle, stage buffers empty", what, hex32(status)));
    end
    check_reg(REG_BCAST_CHAN, case_nchan, 32'hFFFF_FFFF, {what, ", BCAST_CHAN after the pass"});
    check_reg(REG_IRQ_STATUS, IRQ_PASS_DONE, IRQ_PASS_DONE, {what, ", PASS_DONE"});
    read_reg(REG_ERROR, error_bits);
    if (error_bits !== expected_error) begin
      fail($sformatf("%s: ERROR reads %s, expected %s", what, hex32(error_bits), hex32(expected_error)));
    end
    check_irq(what);
    write_reg(REG_IRQ_STATUS, IRQ_PASS_DONE);
    if (error_bits != 0) begin
      write_reg(REG_ERROR, error_bits);
      check_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, {what, ", ERROR after W1C"});
    end
    check_irq({what, ", after clearing"});
  endtask

  // Stream every channel of the loaded case and run its passes. With
  // wait_full the passes start once both stage buffers are full.
  task automatic run_loaded_case(input bit wait_full, input int gap_pct, input string what);
    logic [31:0] status;
    int first_pass;
    first_pass = passes_received;
    write_case_registers(what);
    write_case_memories(what);
    source_start(0, case_beats, gap_pct);
    note($sformatf("%s: streaming %0d beats", what, case_beats));
    if (wait_full) begin
      wait_status(32'h1 << ST_STAGE0_FULL | 32'h1 << ST_STAGE1_FULL, 32'h1 << ST_STAGE0_FULL | 32'h1 << ST_STAGE1_FULL,
                  20000, {what, ", both stage buffers full"});
    end
    for (int pass = 0; pass < case_passes; pass++) begin
      if (pass > 0) begin
        wait_status(32'h1 << ST_PASS_BUSY, 32'h0, 200000, {what, ", PASS_BUSY low"});
      end
      start_pass(pass == 0 ? EXPECT_PASS0 : EXPECT_PASS1, $sformatf("%s, PASS_START %0d", what, pass));
      if (pass == 0) begin
        read_status(status);
        if (!status[ST_PASS_BUSY] || !status[ST_ENGINE_BUSY]) begin
          fail($sformatf("%s: STATUS %s just after PASS_START, expected PASS_BUSY and ENGINE_BUSY", what, hex32(status)));
        end
      end
      if (pass + 1 < case_passes) begin
        rewrite_weights_during_pass(pass + 1, what);
      end
    end
    wait_results_polling(400000, what);
    wait_source_done(1000, what);
    check_idle_after_case(case_error_bits, what);
    note($sformatf("%s: %0d passes checked, %0d beats differ from the model", what, passes_received - first_pass, result_mismatches));
  endtask

  // Pass of one staged channel with u_wgt entry 0 at zero: every sum is 0
  // whatever the trace holds.
  task automatic flush_one_channel(input string what);
    write_reg(REG_NCHAN, 32'd1);
    write_word64(MEM_WGT, 0, 64'h0);
    start_pass(EXPECT_ZERO, what);
    wait_results(200000, what);
    wait_status(32'h0000_0017, 32'h0, 20000, {what, ", engine idle"});
    write_reg(REG_IRQ_STATUS, IRQ_PASS_DONE);
    note({what, ": the staged channel gave 8192 zero sums"});
  endtask
