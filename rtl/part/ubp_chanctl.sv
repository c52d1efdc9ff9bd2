// Pass and channel control

module ubp_chanctl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       part_id,
  input  logic             take,
  input  logic [1:0]       take_kind,
  input  logic [2:0]       take_addr,
  input  logic [63:0]      take_data,
  input  logic             queue_busy,
  input  logic             setup_ready,
  input  logic [1:0]       written,
  input  logic [1:0]       written_half,
  input  logic             walking,
  input  logic             weight_release,
  input  logic             release_parity,
  input  logic             brick_complete,
  input  logic             drain_done,
  output logic             cfg_allowed,
  output logic [1:0]       slot_free,
  output logic             load_half,
  output logic [15:0]      sound,
  output logic [2:0][12:0] origin,
  output logic             start,
  output logic             start_parity,
  output logic             start_first,
  output logic             start_last,
  output logic [1:0][15:0] weight,
  output logic             st_busy,
  output logic             st_done
);

  localparam logic [1:0] KindPos = 2'd1;
  localparam logic [1:0] KindWgt = 2'd2;
  localparam logic [1:0] KindCfg = 2'd3;

  logic       pass_active_q;
  logic [9:0] channels_q;
  logic [9:0] started_q;
  logic [1:0] weight_valid_q;
  logic [1:0][9:0] written_count_q;
  logic       load_half_q;
  logic       take_cfg;
  logic       take_pos;
  logic       take_wgt;
  logic       next_half;

  assign take_cfg = take && (take_kind == KindCfg);
  assign take_pos = take && (take_kind == KindPos);
  assign take_wgt = take && (take_kind == KindWgt);

  // take the pass configuration
  always_ff @(posedge clk) begin
    if (take_cfg && (take_addr == 3'd0)) begin
      sound <= take_data[15:0];
    end
    if (take_cfg && (take_addr == {1'b0, part_id} + 3'd1)) begin
      origin[0] <= take_data[12:0];
      origin[1] <= take_data[28:16];
      origin[2] <= take_data[44:32];
    end
    if (take_cfg && (take_addr == 3'd5)) begin
      channels_q <= take_data[9:0];
    end
  end

  // hold the brick weight by parity
  always_ff @(posedge clk) begin
    if (take_wgt) begin
      weight[take_addr[0]] <= take_data[16 * part_id +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid_q <= '0;
      load_half_q <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (take_wgt && (take_addr[0] == h[0])) begin
          weight_valid_q[h] <= 1'b1;
        end else if (weight_release && (release_parity == h[0])) begin
          weight_valid_q[h] <= 1'b0;
        end
      end
      if (take_pos) begin
        load_half_q <= take_addr[0];
      end
    end
  end

  assign slot_free = ~weight_valid_q;
  assign load_half = load_half_q;

  // count the trace words written into each half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (start && (next_half == h[0])) begin
          written_count_q[h] <= '0;
        end else begin
          written_count_q[h] <= written_count_q[h]
                              + {9'd0, written[0] && (written_half[0] == h[0])}
                              + {9'd0, written[1] && (written_half[1] == h[0])};
        end
      end
    end
  end

  // start a channel once its set-up, weight and trace are in
  assign next_half = started_q[0];
  assign start = pass_active_q && !walking && (started_q != channels_q) && setup_ready
              && weight_valid_q[next_half] && written_count_q[next_half][9];
  assign start_parity = next_half;
  assign start_first = started_q == 10'd0;
  assign start_last = started_q == (channels_q - 10'd1);

  // track the pass and its drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active_q <= 1'b0;
      started_q <= '0;
      st_busy <= 1'b0;
      st_done <= 1'b0;
    end else begin
      if (take_cfg && (take_addr == 3'd5)) begin
        pass_active_q <= 1'b1;
        started_q <= '0;
      end else if (start) begin
        started_q <= started_q + 10'd1;
      end
      if (drain_done) begin
        pass_active_q <= 1'b0;
      end
      if (brick_complete) begin
        st_done <= 1'b1;
      end else if (drain_done) begin
        st_done <= 1'b0;
      end
      st_busy <= queue_busy || pass_active_q;
    end
  end

  assign cfg_allowed = !pass_active_q;

endmodule
