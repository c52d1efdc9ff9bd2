// Trace ingest and term pipeline

module ubp_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [3:0]  term_shift,
  input  logic        pause,
  input  logic        bist_busy,
  input  logic [1:0]  stage_release,
  output logic [1:0]  stage_full,
  output logic        idle,
  output logic        short_chan,
  output logic        long_chan,
  output logic [1:0]  write_enable,
  output logic [8:0]  write_addr,
  output logic [63:0] write_data
);

  typedef enum logic [1:0] {
    RECEIVE,
    FILL,
    DROP
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic [8:0]  beat_q;
  logic        ready_q;
  logic        next_buf_q;
  logic        chan_buf_q;
  logic [3:0]  chan_shift_q;
  logic        accept;
  logic        take;
  logic        first_beat;
  logic        last_beat;
  logic        stream_valid;
  logic        next_buf_next;
  logic        ready_next;

  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [8:0]  in_index_q;
  logic        in_buf_q;
  logic [3:0]  in_shift_q;

  logic        win_valid_q;
  logic [63:0] win_data_q;
  logic [8:0]  win_index_q;
  logic        win_buf_q;
  logic [3:0]  win_shift_q;
  logic [15:0] left_q;
  logic        win_end;
  logic        emit;
  logic [15:0] sample [4];
  logic [15:0] previous [4];
  logic [15:0] next [4];

  logic [2:0]  pipe_valid_q;
  logic [8:0]  pipe_index_q [3];
  logic [2:0]  pipe_buf_q;
  logic [3:0]  pipe_shift_q [2];
  logic [63:0] term_word;
  logic [1:0]  full_q;
  logic [1:0]  full_set;

  // accept beats, closing a channel on tlast or on beat 511
  assign accept = s_axis_tvalid & ready_q;
  assign take = accept & (state_q == RECEIVE);
  assign first_beat = beat_q == 9'd0;
  assign last_beat = beat_q == 9'd511;

  always_comb begin
    state_next = state_q;
    case (state_q)
      RECEIVE: begin
        if (accept && last_beat) begin
          state_next = s_axis_tlast ? RECEIVE : DROP;
        end else if (accept && s_axis_tlast) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (last_beat) begin
          state_next = RECEIVE;
        end
      end
      DROP: begin
        if (accept && s_axis_tlast) begin
          state_next = RECEIVE;
        end
      end
      default: begin
        state_next = RECEIVE;
      end
    endcase
  end

  assign short_chan = take & s_axis_tlast & ~last_beat;
  assign long_chan = take & ~s_axis_tlast & last_beat;
  assign stream_valid = take | (state_q == FILL);

  // A new channel needs the other stage buffer to be free. tready is a
  // register, so it is computed for the state after this edge.
  assign next_buf_next = (take && first_beat) ? ~next_buf_q : next_buf_q;

  always_comb begin
    case (state_next)
      RECEIVE: ready_next = (stream_valid ? !last_beat : !first_beat) | ~full_q[next_buf_next];
      FILL: ready_next = 1'b0;
      default: ready_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= RECEIVE;
      beat_q <= '0;
      ready_q <= 1'b0;
      next_buf_q <= 1'b0;
      chan_buf_q <= 1'b0;
      chan_shift_q <= '0;
    end else begin
      state_q <= state_next;
      ready_q <= ready_next & ~pause & ~bist_busy;
      next_buf_q <= next_buf_next;
      if (stream_valid) begin
        beat_q <= beat_q + 9'd1;
      end
      if (take && first_beat) begin
        chan_buf_q <= next_buf_q;
        chan_shift_q <= term_shift;
      end
    end
  end

  // register the beat, or a zero beat while filling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= stream_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= (state_q == FILL) ? 64'd0 : s_axis_tdata;
    in_index_q <= beat_q;
    in_buf_q <= first_beat ? next_buf_q : chan_buf_q;
    in_shift_q <= first_beat ? term_shift : chan_shift_q;
  end

  // Hold beat j in the window until beat j+1 brings sample 4j+4. The last
  // beat of a channel replicates its own last sample and leaves at once.
  assign win_end = win_index_q == 9'd511;
  assign emit = win_valid_q & (in_valid_q | win_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid_q <= 1'b0;
    end else if (in_valid_q) begin
      win_valid_q <= 1'b1;
    end else if (emit) begin
      win_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      win_data_q <= in_data_q;
      win_index_q <= in_index_q;
      win_buf_q <= in_buf_q;
      win_shift_q <= in_shift_q;
      left_q <= win_data_q[63:48];
    end
  end

  // select the neighbours of each sample
  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign sample[i] = win_data_q[16*i +: 16];

    if (i == 0) begin : g_first
      assign previous[i] = (win_index_q == 9'd0) ? win_data_q[15:0] : left_q;
    end else begin : g_inner_previous
      assign previous[i] = win_data_q[16*i-16 +: 16];
    end

    if (i == 3) begin : g_last
      assign next[i] = win_end ? win_data_q[63:48] : in_data_q[15:0];
    end else begin : g_inner_next
      assign next[i] = win_data_q[16*i+16 +: 16];
    end

    ubp_term #(
      .LANE (2'(i))
    ) u_term (
      .clk      (clk),
      .sample   (sample[i]),
      .previous (previous[i]),
      .next     (next[i]),
      .index    (pipe_index_q[0]),
      .shift    (pipe_shift_q[1]),
      .term     (term_word[16*i +: 16])
    );
  end

  // carry the word's place alongside the term stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[1:0], emit};
    end
  end

  always_ff @(posedge clk) begin
    pipe_index_q[0] <= win_index_q;
    pipe_index_q[1] <= pipe_index_q[0];
    pipe_index_q[2] <= pipe_index_q[1];
    pipe_buf_q <= {pipe_buf_q[1:0], win_buf_q};
    pipe_shift_q[0] <= win_shift_q;
    pipe_shift_q[1] <= pipe_shift_q[0];
  end

  // write the stage buffer, which is full from its last word written
  assign write_enable = {pipe_valid_q[2] & pipe_buf_q[2], pipe_valid_q[2] & ~pipe_buf_q[2]};
  assign write_addr = pipe_index_q[2];
  assign write_data = term_word;
  assign full_set = (pipe_index_q[2] == 9'd511) ? write_enable : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q <= '0;
    end else begin
      full_q <= (full_q & ~stage_release) | full_set;
    end
  end

  assign s_axis_tready = ready_q;
  assign stage_full = full_q;
  assign idle = (state_q == RECEIVE) & first_beat & ~in_valid_q & ~win_valid_q & (pipe_valid_q == 3'b000);

  // check the window order and the buffer hand-over
  property window_in_order;
    @(posedge clk) disable iff (!rst_n)
      (in_valid_q && win_valid_q && !win_end) |-> (in_index_q == win_index_q + 9'd1);
  endproperty

  property write_into_free_buffer;
    @(posedge clk) disable iff (!rst_n)
      (write_enable & full_q) == 2'b00;
  endproperty

  assert_window_in_order : assert property (window_in_order);
  assert_write_into_free_buffer : assert property (write_into_free_buffer);

endmodule
