// Power-up after a core reset

`timescale 1ns/1ps

module powerup_tb;

  localparam real CLK_HALF_NS = 4.255;
  localparam real HCLK_HALF_NS = 6.665;
  localparam int ROUNDS = 48;
  localparam logic [31:0] STATUS_POWERING = 32'h0000_0210;
  localparam logic [31:0] STATUS_ON = 32'h0000_0208;

  `include "netsim_host.svh"

  // Nothing is broadcast between rst_n and the power-up, so every STATUS
  // read shows the power-up and the idle ingest alone. SETTLE grows by one
  // cycle a round, so that the reads of the 48 rounds fall in each of the
  // first 40 cycles after the sequencer reaches its on state.
  task automatic power_up_round(input int round);
    logic [31:0] status;
    longint start;
    int reads;
    int reads_on;
    int settle;

    // apply rst_n alone at its minimum length
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (8) @(negedge hclk);

    // power up and read STATUS back to back
    settle = 8 + round;
    write_reg(REG_SETTLE, settle);
    write_reg(REG_CTRL, CMD_PWR_ON);
    check_reg(REG_ERROR, 32'h0, ERR_REFUSED);
    start = clk_cycles;
    reads = 0;
    reads_on = 0;
    while (reads_on < 4) begin
      read_reg(REG_STATUS, status);
      reads++;
      if (status === STATUS_ON) begin
        reads_on++;
      end else if (reads_on > 0) begin
        fail($sformatf("round %0d, SETTLE %0d: STATUS read %0d is 0x%08h, expected 0x00000208", round, settle, reads, status));
        return;
      end else if (status !== STATUS_POWERING) begin
        fail($sformatf("round %0d, SETTLE %0d: STATUS read %0d is 0x%08h, expected 0x00000210 or 0x00000208", round, settle,
                       reads, status));
        return;
      end
      if (clk_cycles - start > 4000) begin
        fail($sformatf("round %0d: the array is not on after %0d cycles", round, clk_cycles - start));
        return;
      end
    end
    check_reg(REG_IRQ_STATUS, IRQ_PWR_DONE, 32'hFFFF_FFFF);
    note($sformatf("round %0d, SETTLE %0d: %0d STATUS reads, the last four with the array on", round, settle, reads));
  endtask

  initial begin
    init_inputs();
    reset_block();
    for (int round = 0; round < ROUNDS; round++) begin
      power_up_round(round);
    end
    note($sformatf("%0d power-ups after rst_n", ROUNDS));
    finish();
  end

endmodule
