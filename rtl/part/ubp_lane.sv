// Voxel lane

module ubp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [43:0] distance,
  input  logic [15:0] sound,
  output logic [8:0]  word,
  output logic        spill,
  output logic        skip,
  input  logic        serve,
  input  logic [63:0] even_word,
  input  logic [63:0] odd_word,
  input  logic        align_valid,
  input  logic        step_valid,
  input  logic        value_valid,
  input  logic        product_valid,
  input  logic [15:0] weight,
  output logic [22:0] term
);

  logic [19:0] root;
  logic        far;
  logic        far_root;

  logic [27:0] scale_low_q;
  logic [27:0] scale_high_q;
  logic        far_scale_q;
  logic [21:0] index;
  logic        beyond;

  logic [1:0]  sel_q;
  logic [5:0]  frac_q;
  logic [1:0]  t0_sel_q;
  logic [5:0]  t0_frac_q;
  logic        t0_odd_q;
  logic        t0_skip_q;
  logic [1:0]  t1_sel_q;
  logic [5:0]  t1_frac_q;
  logic        t1_odd_q;
  logic        t1_skip_q;
  logic [1:0]  t2_sel_q;
  logic [5:0]  t2_frac_q;
  logic        t2_odd_q;
  logic        t2_skip_q;

  logic [63:0]       low_word;
  logic [15:0]       high_sample;
  logic [4:0][15:0]  samples;
  logic [15:0]       near_sample_q;
  logic [15:0]       next_sample_q;
  logic [5:0]        align_frac_q;
  logic              align_skip_q;

  logic signed [16:0] slope;
  logic signed [22:0] step;
  logic signed [22:0] step_q;
  logic [15:0]        base_q;
  logic               step_skip_q;
  logic signed [21:0] value_q;
  logic signed [30:0] product_low_q;
  logic signed [30:0] product_high_q;
  logic signed [38:0] product;

  // take the square root beside the range flag
  assign far = distance[43:40] != 4'd0;

  ubp_sqrt u_sqrt (
    .clk      (clk),
    .enable   (advance),
    .radicand (distance[39:0]),
    .root     (root)
  );

  ubp_delay #(
    .WIDTH (1),
    .DEPTH (10)
  ) u_far_delay (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (advance),
    .d      (far),
    .q      (far_root)
  );

  // scale to a sample index, in two halves of the sound register
  always_ff @(posedge clk) begin
    if (advance) begin
      scale_low_q <= root * sound[7:0];
      scale_high_q <= root * sound[15:8];
      far_scale_q <= far_root;
    end
  end

  assign index = 22'((({8'd0, scale_high_q} << 8) + {8'd0, scale_low_q}) >> 14);
  assign beyond = index[21:6] >= 16'd2047;

  always_ff @(posedge clk) begin
    if (advance) begin
      word <= index[16:8];
      sel_q <= index[7:6];
      frac_q <= index[5:0];
      skip <= far_scale_q || beyond;
    end
  end

  assign spill = sel_q == 2'd3;

  // follow the pair through the trace read
  always_ff @(posedge clk) begin
    if (advance) begin
      t0_sel_q <= sel_q;
      t0_frac_q <= frac_q;
      t0_odd_q <= word[0];
      t0_skip_q <= skip;
    end
  end

  always_ff @(posedge clk) begin
    t1_sel_q <= t0_sel_q;
    t1_frac_q <= t0_frac_q;
    t1_odd_q <= t0_odd_q;
    t1_skip_q <= t0_skip_q;
    t2_sel_q <= t1_sel_q;
    t2_frac_q <= t1_frac_q;
    t2_odd_q <= t1_odd_q;
    t2_skip_q <= t1_skip_q;
  end

  // pick the two samples from the window
  assign low_word = t2_odd_q ? odd_word : even_word;
  assign high_sample = t2_odd_q ? even_word[15:0] : odd_word[15:0];
  assign samples = {high_sample, low_word};

  always_ff @(posedge clk) begin
    if (serve) begin
      near_sample_q <= samples[t2_sel_q];
      next_sample_q <= samples[3'(t2_sel_q) + 3'd1];
      align_frac_q <= t2_frac_q;
      align_skip_q <= t2_skip_q;
    end
  end

  // interpolate
  assign slope = signed'({next_sample_q[15], next_sample_q}) - signed'({near_sample_q[15], near_sample_q});
  assign step = slope * signed'({1'b0, align_frac_q});

  always_ff @(posedge clk) begin
    if (align_valid) begin
      step_q <= step;
      base_q <= near_sample_q;
      step_skip_q <= align_skip_q;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      value_q <= step_skip_q ? 22'sd0 : 22'((23'(signed'(base_q)) <<< 6) + step_q);
    end
  end

  // apply the weight in two halves
  always_ff @(posedge clk) begin
    if (value_valid) begin
      product_low_q <= value_q * signed'({1'b0, weight[7:0]});
      product_high_q <= value_q * signed'({1'b0, weight[15:8]});
    end
  end

  assign product = (39'(product_high_q) <<< 8) + 39'(product_low_q);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      term <= 23'(product >>> 15);
    end
  end

endmodule
