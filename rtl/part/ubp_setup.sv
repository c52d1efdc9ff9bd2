// Channel set-up squarer

module ubp_setup #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [62:0]            position,
  input  logic [2:0][12:0]       origin,
  input  logic                   consume,
  output logic                   idle,
  output logic                   ready,
  output logic [2:0][21:0]       offset,
  output logic [LANES+1:0][42:0] square
);

  localparam int Squares = LANES + 2;

  logic       busy_q;
  logic       ready_q;
  logic       load_q;
  logic [1:0] index_q;
  logic [4:0] bit_q;
  logic [22:0] operand;
  logic [21:0] magnitude;
  logic [21:0] magnitude_q;
  logic [43:0] product_q;
  logic [22:0] partial;
  logic        last_bit;
  logic        last_square;

  // offset voxel 0 from the detector
  always_ff @(posedge clk) begin
    if (start) begin
      for (int a = 0; a < 3; a++) begin
        offset[a] <= {origin[a][12], origin[a], 8'd0} - {position[21*a+20], position[21*a +: 21]};
      end
    end
  end

  // pick the operand of each square
  always_comb begin
    if (index_q < 2'(LANES)) begin
      operand = {offset[0][21], offset[0]} + {13'd0, index_q, 8'd0};
    end else if (index_q == 2'(LANES)) begin
      operand = {offset[1][21], offset[1]};
    end else begin
      operand = {offset[2][21], offset[2]};
    end
  end

  assign magnitude = operand[22] ? 22'(-operand) : operand[21:0];

  // shift and add, one bit a cycle
  assign partial = {1'b0, product_q[43:22]} + (product_q[0] ? {1'b0, magnitude_q} : 23'd0);
  assign last_bit = bit_q == 5'd21;
  assign last_square = index_q == 2'(Squares - 1);

  always_ff @(posedge clk) begin
    if (load_q) begin
      magnitude_q <= magnitude;
      product_q <= {22'd0, magnitude};
    end else if (busy_q) begin
      product_q <= {partial, product_q[21:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q && !load_q && last_bit) begin
      square[index_q] <= {partial[21:0], product_q[21:1]};
    end
  end

  // sequence the squares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      ready_q <= 1'b0;
      load_q <= 1'b0;
      index_q <= '0;
      bit_q <= '0;
    end else begin
      load_q <= 1'b0;
      if (start) begin
        busy_q <= 1'b1;
        load_q <= 1'b1;
        index_q <= '0;
        bit_q <= '0;
      end else if (busy_q && !load_q) begin
        bit_q <= bit_q + 5'd1;
        if (last_bit) begin
          bit_q <= '0;
          if (last_square) begin
            busy_q <= 1'b0;
            ready_q <= 1'b1;
          end else begin
            index_q <= index_q + 2'd1;
            load_q <= 1'b1;
          end
        end
      end
      if (consume) begin
        ready_q <= 1'b0;
      end
    end
  end

  assign idle = !busy_q && !ready_q;
  assign ready = ready_q;

endmodule
