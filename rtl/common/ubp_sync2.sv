// Two-flop synchronizer

module ubp_sync2 #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_meta_q;
  logic sync_out_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta_q <= RESET_VALUE;
      sync_out_q <= RESET_VALUE;
    end else begin
      sync_meta_q <= d;
      sync_out_q <= sync_meta_q;
    end
  end

  assign q = sync_out_q;

endmodule
