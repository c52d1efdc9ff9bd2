// Voxel accumulator

module ubp_vacc #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fetch_valid,
  input  logic                   fetch_first,
  input  logic                   product_valid,
  input  logic                   add_valid,
  input  logic                   add_first,
  input  logic                   add_last,
  input  logic [LANES-1:0][22:0] term,
  input  logic                   drain_read,
  input  logic [9:0]             drain_pair,
  output logic [1:0]             mem_men,
  output logic [1:0]             mem_wen,
  output logic [1:0]             mem_ren,
  output logic [1:0][8:0]        mem_addr,
  output logic [1:0][63:0]       mem_wdata,
  input  logic [1:0][63:0]       rdata,
  output logic                   brick_complete
);

  localparam int CountBits = (LANES == 2) ? 10 : 11;

  logic [CountBits-1:0] count_q;
  logic [CountBits-1:0] product_count_q;
  logic [CountBits-1:0] add_count_q;
  logic [9:0]           fetch_pair;
  logic [9:0]           add_pair;
  logic                 fetch;
  logic                 store;
  logic [1:0][22:0]     pair_term;
  logic [1:0][31:0]     sum;
  logic [63:0]          stored;

  logic [1:0]           wb_valid_q;
  logic [1:0]           wb_last_q;
  logic [1:0][8:0]      wb_addr_q;
  logic [1:0][63:0]     wb_data_q;
  logic [1:0]           fetch_bank;
  logic [1:0]           drain_bank;
  logic [1:0]           write;

  // add or overwrite
  function automatic logic [31:0] accumulate(
    input logic [31:0] previous,
    input logic [22:0] addend,
    input logic        overwrite
  );
    logic [31:0] extended;
    extended = {{9{addend[22]}}, addend};
    accumulate = overwrite ? extended : previous + extended;
  endfunction

  // count the voxels in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (fetch_valid) begin
      count_q <= count_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      product_count_q <= count_q;
    end
    if (product_valid) begin
      add_count_q <= product_count_q;
    end
  end

  // pair the voxels of one word
  if (LANES == 2) begin : gen_pair
    assign fetch = fetch_valid && !fetch_first;
    assign fetch_pair = count_q;
    assign add_pair = add_count_q;
    assign store = add_valid;
    assign pair_term = term;
  end else begin : gen_single
    logic [22:0] even_term_q;

    // hold the even voxel until its neighbour arrives
    always_ff @(posedge clk) begin
      if (add_valid && !add_count_q[0]) begin
        even_term_q <= term[0];
      end
    end

    assign fetch = fetch_valid && count_q[0] && !fetch_first;
    assign fetch_pair = count_q[10:1];
    assign add_pair = add_count_q[10:1];
    assign store = add_valid && add_count_q[0];
    assign pair_term = {term[0], even_term_q};
  end

  // read two cycles ahead of the add
  for (genvar h = 0; h < 2; h++) begin : gen_sum
    assign sum[h] = accumulate(rdata[add_pair[0]][32*h +: 32], pair_term[h], add_first);
  end

  assign stored = {sum[1], sum[0]};

  // write back by bank, one cycle later if a read takes the bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fetch_bank[b] = fetch && (fetch_pair[0] == b[0]);
      drain_bank[b] = drain_read && (drain_pair[0] == b[0]);
      write[b] = wb_valid_q[b] && !fetch_bank[b];
      mem_men[b] = fetch_bank[b] || drain_bank[b] || write[b];
      mem_wen[b] = write[b];
      mem_ren[b] = fetch_bank[b] || drain_bank[b];
      mem_wdata[b] = wb_data_q[b];
      if (fetch_bank[b]) begin
        mem_addr[b] = fetch_pair[9:1];
      end else if (drain_bank[b]) begin
        mem_addr[b] = drain_pair[9:1];
      end else begin
        mem_addr[b] = wb_addr_q[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid_q <= '0;
      wb_last_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (store && (add_pair[0] == b[0])) begin
          wb_valid_q[b] <= 1'b1;
          wb_last_q[b] <= add_last;
        end else if (write[b]) begin
          wb_valid_q[b] <= 1'b0;
          wb_last_q[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (store && (add_pair[0] == b[0])) begin
        wb_addr_q[b] <= add_pair[9:1];
        wb_data_q[b] <= stored;
      end
    end
  end

  assign brick_complete = |(write & wb_last_q);

  // No read may meet a pending write-back of its own word, and every
  // write-back lands three or four cycles after its read.
  logic same_word_pending;
  logic product_pair_end;

  assign product_pair_end = (LANES == 2) || product_count_q[0];
  assign same_word_pending = (product_valid && product_pair_end && (product_count_q[CountBits-1 -: 10] == fetch_pair))
                          || (store && (add_pair == fetch_pair))
                          || (wb_valid_q[fetch_pair[0]] && (wb_addr_q[fetch_pair[0]] == fetch_pair[9:1]));

  property no_read_meets_writeback;
    @(posedge clk) disable iff (!rst_n)
      fetch |-> !same_word_pending;
  endproperty

  assert_no_read_meets_writeback : assert property (no_read_meets_writeback);

  for (genvar b = 0; b < 2; b++) begin : gen_check
    property sum_two_cycles_after_read;
      @(posedge clk) disable iff (!rst_n)
        $past(fetch_bank[b], 2) |-> (store && (add_pair[0] == b[0]));
    endproperty

    property writeback_waits_one_cycle_at_most;
      @(posedge clk) disable iff (!rst_n)
        (wb_valid_q[b] && !write[b]) |=> write[b];
    endproperty

    property no_drain_during_walk;
      @(posedge clk) disable iff (!rst_n)
        drain_bank[b] |-> !(fetch_bank[b] || wb_valid_q[b]);
    endproperty

    assert_sum_two_cycles_after_read : assert property (sum_two_cycles_after_read);
    assert_writeback_waits_one_cycle_at_most : assert property (writeback_waits_one_cycle_at_most);
    assert_no_drain_during_walk : assert property (no_drain_during_walk);
  end

endmodule
