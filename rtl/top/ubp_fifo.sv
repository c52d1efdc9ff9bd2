// Register FIFO

module ubp_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int ADDR = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic [ADDR:0]    count
);

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [ADDR-1:0]  write_ptr_q;
  logic [ADDR-1:0]  read_ptr_q;
  logic [ADDR:0]    count_q;
  logic [ADDR:0]    count_up;
  logic [ADDR:0]    count_down;

  // store
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_ptr_q] <= push_data;
    end
  end

  // move the pointers
  assign count_up = {{ADDR{1'b0}}, push};
  assign count_down = {{ADDR{1'b0}}, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else if (flush) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      count_q <= count_q + count_up - count_down;
    end
  end

  assign head = entry_q[read_ptr_q];
  assign not_empty = count_q != '0;
  assign count = count_q;

  // check the callers' flow control
  property no_overflow;
    @(posedge clk) disable iff (!rst_n)
      (push && !pop && !flush) |-> (count_q != DEPTH[ADDR:0]);
  endproperty

  property no_underflow;
    @(posedge clk) disable iff (!rst_n)
      pop |-> (count_q != '0);
  endproperty

  assert_no_overflow : assert property (no_overflow);
  assert_no_underflow : assert property (no_underflow);

endmodule
