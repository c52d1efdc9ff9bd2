// Trace bank schedule

module ubp_tbank #(
  parameter int LANES = 2,
  parameter int WRITE_WAIT = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [8:0]             push_word,
  input  logic [63:0]            push_data,
  input  logic                   push_half,
  output logic [1:0]             room,
  output logic [1:0]             written,
  output logic [1:0]             written_half,
  input  logic                   request_valid,
  input  logic [3:0]             request_tags,
  input  logic [LANES-1:0][8:0]  request_word,
  input  logic [LANES-1:0]       request_spill,
  input  logic [LANES-1:0]       request_skip,
  output logic                   advance,
  output logic [LANES-1:0]       serve,
  output logic                   window_valid,
  output logic [3:0]             window_tags,
  output logic [1:0]             mem_men,
  output logic [1:0]             mem_wen,
  output logic [1:0]             mem_ren,
  output logic [1:0][8:0]        mem_addr,
  output logic [1:0][63:0]       mem_wdata
);

  localparam int AgeBits = 4;

  logic [1:0][LANES-1:0]      need;
  logic [1:0][LANES-1:0][7:0] need_addr;
  logic                       conflict;

  logic                       t0_valid_q;
  logic [3:0]                 t0_tags_q;
  logic [1:0][LANES-1:0]      t0_need_q;
  logic [1:0][LANES-1:0][7:0] t0_addr_q;
  logic                       t0_conflict_q;
  logic                       served_q;

  logic [LANES-1:0] proposed;
  logic [1:0]       want;
  logic [1:0][8:0]  want_addr;
  logic [1:0]       read_need;
  logic [1:0]       read;
  logic [1:0]       write;
  logic             write_stall;
  logic             complete;
  logic [LANES-1:0] serving;

  logic [1:0][8:0]  last_addr_q;
  logic [1:0]       last_valid_q;

  logic [1:0][1:0][8:0]  queue_addr_q;
  logic [1:0][1:0][63:0] queue_data_q;
  logic [1:0][1:0]       queue_count_q;
  logic [1:0]            queue_head_q;
  logic [1:0]            queue_tail_q;
  logic [1:0][AgeBits-1:0] age_q;
  logic [1:0]            forced;
  logic [1:0][8:0]       head_addr;

  logic             t1_valid_q;
  logic [3:0]       t1_tags_q;
  logic [LANES-1:0] t1_serve_q;
  logic             t2_valid_q;
  logic [3:0]       t2_tags_q;
  logic [LANES-1:0] t2_serve_q;

  // find the words each lane needs
  for (genvar l = 0; l < LANES; l++) begin : gen_need
    assign need[0][l] = !request_skip[l] && (!request_word[l][0] || request_spill[l]);
    assign need[1][l] = !request_skip[l] && (request_word[l][0] || request_spill[l]);
    assign need_addr[0][l] = request_word[l][8:1] + {7'd0, request_word[l][0]};
    assign need_addr[1][l] = request_word[l][8:1];
  end

  // detect two words of one bank
  if (LANES == 2) begin : gen_conflict
    assign conflict = (need[0][0] && need[0][1] && (need_addr[0][0] != need_addr[0][1]))
                   || (need[1][0] && need[1][1] && (need_addr[1][0] != need_addr[1][1]));
  end else begin : gen_single
    assign conflict = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t0_valid_q <= 1'b0;
      t0_tags_q <= '0;
    end else if (advance) begin
      t0_valid_q <= request_valid;
      t0_tags_q <= request_tags;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      t0_need_q <= need;
      t0_addr_q <= need_addr;
      t0_conflict_q <= conflict;
    end
  end

  // serve lane 0 first when the lanes conflict
  if (LANES == 2) begin : gen_propose_pair
    assign proposed[0] = t0_valid_q && (!t0_conflict_q || !served_q);
    assign proposed[1] = t0_valid_q && (!t0_conflict_q || served_q);
  end else begin : gen_propose_single
    assign proposed[0] = t0_valid_q;
  end

  // skip a read whose word the capture register already holds
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      want[b] = |(proposed & t0_need_q[b]);
      want_addr[b] = {t0_tags_q[0], t0_addr_q[b][LANES-1]};
      for (int l = LANES - 1; l >= 0; l--) begin
        if (proposed[l] && t0_need_q[b][l]) begin
          want_addr[b] = {t0_tags_q[0], t0_addr_q[b][l]};
        end
      end
      read_need[b] = want[b] && !(last_valid_q[b] && (last_addr_q[b] == want_addr[b]));
    end
  end

  // Let an overdue write take its bank. The stall does not wait for the
  // read decision, so that the advance comes straight from registers.
  assign write_stall = |forced;
  assign read = write_stall ? 2'b00 : read_need;
  assign complete = t0_valid_q && !write_stall && (!t0_conflict_q || served_q);
  assign advance = !t0_valid_q || complete;
  assign serving = write_stall ? '0 : proposed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served_q <= 1'b0;
    end else if (advance) begin
      served_q <= 1'b0;
    end else if (t0_conflict_q && !write_stall) begin
      served_q <= 1'b1;
    end
  end

  // track the word in each capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (read[b]) begin
          last_valid_q[b] <= 1'b1;
        end else if (write[b] && (head_addr[b] == last_addr_q[b])) begin
          last_valid_q[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (read[b]) begin
        last_addr_q[b] <= want_addr[b];
      end
    end
  end

  // queue the broadcast writes by bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      head_addr[b] = queue_addr_q[b][queue_head_q[b]];
      write[b] = (queue_count_q[b] != 2'd0) && !read[b];
      forced[b] = age_q[b] == AgeBits'(WRITE_WAIT);
      room[b] = queue_count_q[b] != 2'd2;
      written[b] = write[b];
      written_half[b] = head_addr[b][8];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (push && (push_word[0] == b[0])) begin
        queue_addr_q[b][queue_tail_q[b]] <= {push_half, push_word[8:1]};
        queue_data_q[b][queue_tail_q[b]] <= push_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= '0;
      queue_head_q <= '0;
      queue_tail_q <= '0;
      age_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (push && (push_word[0] == b[0])) begin
          queue_tail_q[b] <= !queue_tail_q[b];
        end
        if (write[b]) begin
          queue_head_q[b] <= !queue_head_q[b];
        end
        queue_count_q[b] <= queue_count_q[b] + {1'b0, push && (push_word[0] == b[0])} - {1'b0, write[b]};
        if (write[b] || (queue_count_q[b] == 2'd0)) begin
          age_q[b] <= '0;
        end else if (!forced[b]) begin
          age_q[b] <= age_q[b] + 1'b1;
        end
      end
    end
  end

  // drive the banks
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      mem_men[b] = read[b] || write[b];
      mem_wen[b] = write[b];
      mem_ren[b] = read[b];
      mem_addr[b] = read[b] ? want_addr[b] : head_addr[b];
      mem_wdata[b] = queue_data_q[b][queue_head_q[b]];
    end
  end

  // wait for the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid_q <= 1'b0;
      t1_serve_q <= '0;
      t2_valid_q <= 1'b0;
      t2_serve_q <= '0;
    end else begin
      t1_valid_q <= complete;
      t1_serve_q <= serving;
      t2_valid_q <= t1_valid_q;
      t2_serve_q <= t1_serve_q;
    end
  end

  always_ff @(posedge clk) begin
    t1_tags_q <= t0_tags_q;
    t2_tags_q <= t1_tags_q;
  end

  assign serve = t2_serve_q;
  assign window_valid = t2_valid_q;
  assign window_tags = t2_tags_q;

  // check the queues
  property no_write_queue_overflow;
    @(posedge clk) disable iff (!rst_n)
      !(push && !room[push_word[0]]);
  endproperty

  assert_no_write_queue_overflow : assert property (no_write_queue_overflow);

  // check that no write goes into the half that the lanes read
  for (genvar b = 0; b < 2; b++) begin : gen_check
    property no_write_into_read_half;
      @(posedge clk) disable iff (!rst_n)
        (write[b] && t0_valid_q) |-> (head_addr[b][8] != t0_tags_q[0]);
    endproperty

    assert_no_write_into_read_half : assert property (no_write_into_read_half);
  end

endmodule
