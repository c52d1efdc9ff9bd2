// Back-projection term of one sample

module ubp_term #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic [15:0] sample,
  input  logic [15:0] previous,
  input  logic [15:0] next,
  input  logic [8:0]  index,
  input  logic [3:0]  shift,
  output logic [15:0] term
);

  logic signed [16:0] slope_q;
  logic signed [15:0] sample_q;
  logic signed [11:0] position;
  logic signed [27:0] product;
  logic signed [27:0] product_q;
  logic signed [15:0] sample_qq;
  logic signed [28:0] total;
  logic signed [28:0] shifted;
  logic               fits;
  logic [15:0]        term_q;

  // take the central difference
  always_ff @(posedge clk) begin
    slope_q <= $signed({next[15], next}) - $signed({previous[15], previous});
    sample_q <= $signed(sample);
  end

  // multiply by the sample index, index arriving with this stage
  assign position = $signed({1'b0, index, LANE});
  assign product = position * slope_q;

  always_ff @(posedge clk) begin
    product_q <= product;
    sample_qq <= sample_q;
  end

  // subtract from the doubled sample, shift and saturate
  assign total = $signed({{12{sample_qq[15]}}, sample_qq, 1'b0}) - $signed({product_q[27], product_q});
  assign shifted = total >>> shift;
  assign fits = (shifted[28:15] == {14{1'b0}}) | (shifted[28:15] == {14{1'b1}});

  always_ff @(posedge clk) begin
    if (fits) begin
      term_q <= shifted[15:0];
    end else if (shifted[28]) begin
      term_q <= 16'h8000;
    end else begin
      term_q <= 16'h7FFF;
    end
  end

  assign term = term_q;

endmodule
