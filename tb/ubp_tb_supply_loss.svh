// Loss of the partitions' state while VDD_BP is off
//
// The partitions lie on the switched rail VDD_BP, so their flops hold no
// state while the array is off. An RTL simulation keeps every value through
// a power-down, and the sequencer's array reset then has nothing to clear.
// This module, bound into every ubp_part, stands in for the supply: each
// time the bench sees the block raise pwr_en after the board had dropped
// pwr_good (the rail was off) outside test mode, it forces a set of the
// partition's control flops to values that a partition at rest never holds
// (a pass in progress, both weight slots full, queued broadcast words, a
// drain under way, busy and done set). The values are held until the
// partition's first clock edge and then released. The sequencer keeps the
// array in reset from the clamp stage of a power-down to the end of the
// CLOCK stage of the next power-up, so that first edge comes with the reset
// asserted and clears every one of them; a block that released the reset
// early would start the partitions from this state instead.
//
// Only flops with a reset are forced. Flops without a reset, and the SRAM
// contents, keep their values here; the emulation is therefore partial.
// The partition's model is its RTL in every run of this bench, the
// netlist runs of sign-off included, so the names below always resolve.

module ubp_tb_supply_loss (
  input logic clk
);

  int losses;

  initial losses = 0;

  always begin
    @(laredo_ubp_tb.array_supply_up);
    losses++;
    force ubp_part.u_chanctl.pass_active_q = 1'b1;
    force ubp_part.u_chanctl.started_q = 10'd3;
    force ubp_part.u_chanctl.weight_valid_q = 2'b11;
    force ubp_part.u_chanctl.st_busy = 1'b1;
    force ubp_part.u_chanctl.st_done = 1'b1;
    force ubp_part.u_bcrx.count_q = 4'd2;
    force ubp_part.u_drain.active_q = 1'b1;
    force ubp_part.u_drain.pair_q = 10'd512;
    @(posedge clk);
    #0.1;
    release ubp_part.u_chanctl.pass_active_q;
    release ubp_part.u_chanctl.started_q;
    release ubp_part.u_chanctl.weight_valid_q;
    release ubp_part.u_chanctl.st_busy;
    release ubp_part.u_chanctl.st_done;
    release ubp_part.u_bcrx.count_q;
    release ubp_part.u_drain.active_q;
    release ubp_part.u_drain.pair_q;
  end

endmodule

bind ubp_part ubp_tb_supply_loss u_supply_loss (.clk(clk));
