// Result drain onto m_axis

module ubp_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic [3:0]   st_done,
  input  logic [3:0]   vo_tvalid,
  input  logic [3:0]   vo_tlast,
  input  logic [127:0] vo_tdata,
  output logic [3:0]   vo_tready,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  output logic         pass_done,
  output logic         drain_busy
);

  localparam int DEPTH = 16;
  localparam int ENTRY = 34;

  logic [1:0]       select_q;
  logic             draining_q;
  logic             drain_active_q;
  logic             end_pending_q;
  logic             push;
  logic             beat_last;
  logic             pass_end;
  logic [ENTRY-1:0] head;
  logic             not_empty;
  logic [4:0]       count;
  logic             room;
  logic             load;
  logic             take;
  logic [31:0]      out_data_q;
  logic             out_valid_q;
  logic             out_last_q;
  logic             out_end_q;

  // take the pushes of the selected partition
  assign push = draining_q & vo_tvalid[select_q];
  assign beat_last = vo_tlast[select_q];
  assign pass_end = beat_last & (select_q == 2'd3);

  // drain partitions 0 to 3 in turn, each once its brick is done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '0;
      draining_q <= 1'b0;
      drain_active_q <= 1'b0;
    end else if (abort) begin
      select_q <= '0;
      draining_q <= 1'b0;
      drain_active_q <= 1'b0;
    end else if (!draining_q) begin
      if (st_done[select_q]) begin
        draining_q <= 1'b1;
        if (select_q == 2'd0) begin
          drain_active_q <= 1'b1;
        end
      end
    end else if (push && beat_last) begin
      draining_q <= 1'b0;
      select_q <= select_q + 2'd1;
      if (select_q == 2'd3) begin
        drain_active_q <= 1'b0;
      end
    end
  end

  // Credit for the pushes: twelve free entries cover the beats in flight
  // around the vo_tready loop.
  assign room = count <= 5'(DEPTH - 12);

  for (genvar p = 0; p < 4; p++) begin : g_ready
    assign vo_tready[p] = draining_q & (select_q == 2'(p)) & room;
  end

  ubp_fifo #(
    .WIDTH (ENTRY),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (abort),
    .push      (push),
    .push_data ({pass_end, beat_last, vo_tdata[32*select_q +: 32]}),
    .pop       (load),
    .head      (head),
    .not_empty (not_empty),
    .count     (count)
  );

  // present the head, holding tvalid until the beat is taken
  assign take = out_valid_q & m_axis_tready;
  assign load = not_empty & (~out_valid_q | m_axis_tready) & ~abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      out_end_q <= 1'b0;
      out_data_q <= '0;
    end else if (load) begin
      out_valid_q <= 1'b1;
      out_last_q <= head[32];
      out_end_q <= head[33];
      out_data_q <= head[31:0];
    end else begin
      if (take) begin
        out_valid_q <= 1'b0;
      end
      if (abort) begin
        out_end_q <= 1'b0;
      end
    end
  end

  // The beat already on m_axis stays until taken, as the protocol asks,
  // but it no longer ends a pass after an abort.
  assign pass_done = take & out_end_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending_q <= 1'b0;
    end else if (abort || pass_done) begin
      end_pending_q <= 1'b0;
    end else if (push && pass_end) begin
      end_pending_q <= 1'b1;
    end
  end

  assign drain_busy = drain_active_q | end_pending_q;
  assign m_axis_tdata = out_data_q;
  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tlast = out_last_q;

  // check that only the partition being drained pushes
  property push_from_selected;
    @(posedge clk) disable iff (!rst_n)
      (vo_tvalid & ~(draining_q ? (4'd1 << select_q) : 4'd0)) == 4'd0;
  endproperty

  assert_push_from_selected : assert property (push_from_selected);

endmodule
