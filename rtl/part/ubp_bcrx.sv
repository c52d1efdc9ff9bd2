// Broadcast receiver

module ubp_bcrx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic [1:0]  bc_kind,
  input  logic [8:0]  bc_addr,
  input  logic [63:0] bc_data,
  output logic        bc_ready,
  input  logic        hold,
  input  logic        cfg_allowed,
  input  logic [1:0]  slot_free,
  input  logic        setup_idle,
  input  logic [1:0]  trace_room,
  output logic        take,
  output logic [1:0]  take_kind,
  output logic [8:0]  take_addr,
  output logic [63:0] take_data,
  output logic        busy
);

  localparam logic [1:0] KindTrace = 2'd0;
  localparam logic [1:0] KindPos = 2'd1;
  localparam logic [1:0] KindWgt = 2'd2;
  localparam logic [1:0] KindCfg = 2'd3;

  logic        in_valid_q;
  logic [1:0]  in_kind_q;
  logic [8:0]  in_addr_q;
  logic [63:0] in_data_q;

  logic [7:0][1:0]  queue_kind_q;
  logic [7:0][8:0]  queue_addr_q;
  logic [7:0][63:0] queue_data_q;
  logic [2:0] write_ptr_q;
  logic [2:0] read_ptr_q;
  logic [3:0] count_q;
  logic [3:0] count_next;
  logic       ready_q;
  logic       allowed;

  // capture the bus at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bc_valid) begin
      in_kind_q <= bc_kind;
      in_addr_q <= bc_addr;
      in_data_q <= bc_data;
    end
  end

  // store in the queue
  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      queue_kind_q[write_ptr_q] <= in_kind_q;
      queue_addr_q[write_ptr_q] <= in_addr_q;
      queue_data_q[write_ptr_q] <= in_data_q;
    end
  end

  // check the head against its ordering rule
  assign take_kind = queue_kind_q[read_ptr_q];
  assign take_addr = queue_addr_q[read_ptr_q];
  assign take_data = queue_data_q[read_ptr_q];

  // A WGT word always follows the POS word of its channel, which has
  // already waited for the parameter slot.
  always_comb begin
    unique case (take_kind)
      KindCfg: allowed = cfg_allowed;
      KindPos: allowed = slot_free[take_addr[0]] && setup_idle;
      KindWgt: allowed = 1'b1;
      KindTrace: allowed = trace_room[take_addr[0]];
    endcase
  end

  assign take = (count_q != 4'd0) && !hold && allowed;

  // count and grant credit
  assign count_next = count_q + {3'd0, in_valid_q} - {3'd0, take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (in_valid_q) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (take) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
      count_q <= count_next;
      ready_q <= count_next <= 4'd4;
    end
  end

  assign bc_ready = ready_q;
  assign busy = in_valid_q || (count_q != 4'd0);

  // check the credit
  property no_queue_overflow;
    @(posedge clk) disable iff (!rst_n)
      !(in_valid_q && !take && count_q == 4'd8);
  endproperty

  assert_no_queue_overflow : assert property (no_queue_overflow);

endmodule
