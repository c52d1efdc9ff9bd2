// Distance walker

module ubp_walker #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    advance,
  input  logic                    hold,
  input  logic                    start,
  input  logic                    start_parity,
  input  logic                    start_first,
  input  logic                    start_last,
  input  logic [2:0][21:0]        offset,
  input  logic [LANES+1:0][42:0]  square,
  output logic                    walking,
  output logic                    out_valid,
  output logic [3:0]              out_tags,
  output logic [LANES-1:0][43:0]  distance
);

  localparam int StepShift = (LANES == 2) ? 9 : 8;
  localparam int ColumnBits = (LANES == 2) ? 3 : 4;
  localparam logic [32:0] XFirst = 33'(1) << (2 * StepShift);
  localparam logic [32:0] XSecond = 33'(1) << (2 * StepShift + 1);
  localparam logic [31:0] YZFirst = 32'(1) << 16;
  localparam logic [31:0] YZSecond = 32'(1) << 17;

  logic                  walking_q;
  logic [ColumnBits-1:0] column_q;
  logic [3:0]            row_q;
  logic [2:0]            plane_q;
  logic                  parity_q;
  logic                  first_q;
  logic                  last_channel_q;
  logic                  emit;
  logic                  last_column;
  logic                  last_row;
  logic                  last_step;

  logic [LANES-1:0][43:0] x_square_q;
  logic [LANES-1:0][32:0] x_diff_q;
  logic [LANES-1:0][42:0] x_square_row_q;
  logic [LANES-1:0][32:0] x_diff_row_q;
  logic [LANES-1:0][32:0] x_diff_start;
  logic [43:0] yz_square_q;
  logic [31:0] y_diff_q;
  logic [42:0] y_square_plane_q;
  logic [31:0] y_diff_plane_q;
  logic [43:0] z_square_q;
  logic [31:0] z_diff_q;
  logic [43:0] yz_plane_q;
  logic [31:0] y_diff_start;
  logic [31:0] z_diff_start;

  assign emit = walking_q && advance && !hold;
  assign last_column = column_q == '1;
  assign last_row = row_q == 4'd15;
  assign last_step = last_column && last_row && (plane_q == 3'd7);

  // form the first differences
  for (genvar l = 0; l < LANES; l++) begin : gen_x_start
    logic [22:0] lane_offset;
    assign lane_offset = {offset[0][21], offset[0]} + 23'(l * 256);
    assign x_diff_start[l] = (33'(signed'(lane_offset)) <<< (StepShift + 1)) + XFirst;
  end

  assign y_diff_start = (32'(signed'(offset[1])) <<< 9) + YZFirst;
  assign z_diff_start = (32'(signed'(offset[2])) <<< 9) + YZFirst;

  // step the squares by second differences
  always_ff @(posedge clk) begin
    if (start) begin
      for (int l = 0; l < LANES; l++) begin
        x_square_q[l] <= {1'b0, square[l]};
        x_diff_q[l] <= x_diff_start[l];
        x_square_row_q[l] <= square[l];
        x_diff_row_q[l] <= x_diff_start[l];
      end
      yz_square_q <= {1'b0, square[LANES]} + {1'b0, square[LANES+1]};
      y_diff_q <= y_diff_start;
      y_square_plane_q <= square[LANES];
      y_diff_plane_q <= y_diff_start;
      z_square_q <= {1'b0, square[LANES+1]};
      z_diff_q <= z_diff_start;
    end else if (emit) begin
      if (!last_column) begin
        for (int l = 0; l < LANES; l++) begin
          x_square_q[l] <= x_square_q[l] + 44'(signed'(x_diff_q[l]));
          x_diff_q[l] <= x_diff_q[l] + XSecond;
        end
      end else begin
        for (int l = 0; l < LANES; l++) begin
          x_square_q[l] <= {1'b0, x_square_row_q[l]};
          x_diff_q[l] <= x_diff_row_q[l];
        end
        if (!last_row) begin
          yz_square_q <= yz_square_q + 44'(signed'(y_diff_q));
          y_diff_q <= y_diff_q + YZSecond;
        end else begin
          yz_square_q <= yz_plane_q;
          y_diff_q <= y_diff_plane_q;
          z_square_q <= z_square_q + 44'(signed'(z_diff_q));
          z_diff_q <= z_diff_q + YZSecond;
        end
      end
    end
  end

  // Form the start of the next plane ahead of time. It is used at the
  // earliest 128 steps after the z term last changed.
  always_ff @(posedge clk) begin
    yz_plane_q <= {1'b0, y_square_plane_q} + z_square_q + 44'(signed'(z_diff_q));
  end

  // count the walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking_q <= 1'b0;
      column_q <= '0;
      row_q <= '0;
      plane_q <= '0;
      parity_q <= 1'b0;
      first_q <= 1'b0;
      last_channel_q <= 1'b0;
    end else begin
      if (start) begin
        walking_q <= 1'b1;
        column_q <= '0;
        row_q <= '0;
        plane_q <= '0;
        parity_q <= start_parity;
        first_q <= start_first;
        last_channel_q <= start_last;
      end else if (emit) begin
        column_q <= column_q + 1'b1;
        if (last_column) begin
          row_q <= row_q + 4'd1;
          if (last_row) begin
            plane_q <= plane_q + 3'd1;
          end
        end
        if (last_step) begin
          walking_q <= 1'b0;
        end
      end
    end
  end

  // issue one step to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tags <= '0;
    end else if (advance) begin
      out_valid <= emit;
      out_tags <= {last_channel_q && last_step, last_step, first_q, parity_q};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        distance[l] <= x_square_q[l] + yz_square_q;
      end
    end
  end

  assign walking = walking_q;

endmodule
