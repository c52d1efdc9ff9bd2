// Reset synchronizer

module ubp_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_meta_q;
  logic rst_out_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      rst_meta_q <= 1'b0;
      rst_out_q <= 1'b0;
    end else begin
      rst_meta_q <= 1'b1;
      rst_out_q <= rst_meta_q;
    end
  end

  // bypass in test mode so that scan controls the reset
  assign rst_n_out = test_mode ? rst_n_in : rst_out_q;

endmodule
