// Board supply and resets

  // board supervisor
  int board_rise_cycles;
  int board_fall_cycles;
  int board_on_count;
  int board_off_count;
  bit board_fault;
  realtime pwr_good_fall_ns;

  task automatic init_board();
    board_rise_cycles = 20;
    board_fall_cycles = 8;
    board_on_count = 0;
    board_off_count = 0;
    board_fault = 1'b0;
    pwr_good_fall_ns = 0;
  endtask

  // The supervisor runs on its own time base. hclk stands in for it, since
  // it is asynchronous to clk.
  always @(posedge hclk) begin
    if (started) begin
      if (pwr_en && !board_fault) begin
        board_off_count <= 0;
        if (board_on_count >= board_rise_cycles) begin
          pwr_good <= 1'b1;
        end else begin
          board_on_count <= board_on_count + 1;
        end
      end else begin
        board_on_count <= 0;
        if (board_fault || board_off_count >= board_fall_cycles) begin
          if (pwr_good) begin
            pwr_good_fall_ns = $realtime;
          end
          pwr_good <= 1'b0;
        end else begin
          board_off_count <= board_off_count + 1;
        end
      end
    end
  end

  // Move an asynchronous edge of the bench out of the sampling guard
  // before either clock edge, where the bench has already sampled.
  task automatic clear_of_edges();
    realtime next_clk;
    realtime next_hclk;
    next_clk = last_clk_rise + clk_period_ns;
    next_hclk = last_hclk_rise + HCLK_PERIOD_NS;
    if (($realtime > next_clk - EDGE_GUARD_NS - 0.002 && $realtime < next_clk + 0.002) ||
        ($realtime > next_hclk - EDGE_GUARD_NS - 0.002 && $realtime < next_hclk + 0.002) ||
        $realtime == last_clk_rise || $realtime == last_hclk_rise) begin
      #(0.03);
    end
  endtask

  int core_resets;
  int fabric_resets;

  task automatic assert_resets(input bit core, input bit fabric);
    clear_of_edges();
    if (core) begin
      rst_n = 1'b0;
      core_resets++;
      abandon_results("rst_n");
    end
    if (fabric) begin
      hresetn = 1'b0;
      fabric_resets++;
    end
  endtask

  task automatic release_resets(input bit core, input bit fabric);
    clear_of_edges();
    if (core) begin
      rst_n = 1'b1;
    end
    if (fabric) begin
      hresetn = 1'b1;
    end
  endtask

  // Wait for hresetn to end at the port: its synchronized release takes
  // effect at the third hclk edge after the pin rises. The transfer task
  // drives an address phase on one edge for the next, so one edge here puts
  // the first address phase exactly on that third edge.
  task automatic wait_fabric_reset_end();
    @(posedge hclk);
  endtask

  // pulse the resets for a given time
  task automatic pulse_resets(input bit core, input bit fabric, input real length_ns);
    realtime start;
    assert_resets(core, fabric);
    start = $realtime;
    #(length_ns);
    if ($realtime - start < length_ns) begin
      #(0.001);
    end
    release_resets(core, fabric);
  endtask

  // Ports are judged from the second edge of each clock in reset: a flop
  // that starts at its reset value sees no reset edge and takes the value
  // only at its first clock edge.
  task automatic power_on_reset(input real length_ns);
    realtime asserted;
    #(1.0);
    assert_resets(1'b1, 1'b1);
    asserted = $realtime;
    fork
      wait_clk(2);
      wait_hclk(2);
    join
    checks_on = 1'b1;
    #(asserted + length_ns - $realtime);
    release_resets(1'b1, 1'b1);
    wait_hclk(6);
  endtask
