// Testbench utilities

  bit finishing;
  int max_errors;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // stop a run that has failed many times over
  always @(posedge clk) begin
    if (errors >= max_errors && !finishing) begin
      $display("BENCH too many errors, stopping");
      finish_bench();
    end
  end

  function automatic void note(input string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    finishing = 1'b1;
    $display("BENCH %0d core resets and %0d fabric resets applied, %0d result beats taken", core_resets, fabric_resets, result_beats);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH %0d errors in test=%s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // draw from an xorshift32 seeded by +seed
  function automatic bit [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_below(input int limit);
    return int'((rand32() >> 8) % limit);
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  function automatic string hex32(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction
