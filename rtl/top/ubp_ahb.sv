// AHB-Lite slave, hclk half of the register crossing

module ubp_ahb (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        req,
  output logic [15:2] hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    FAULT
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        handshake_rst_n;
  logic        ack_seen;
  logic        core_ready;
  logic        address_valid;
  logic        bad_format;
  logic        req_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [15:2] hold_addr_q;
  logic        hold_write_q;
  logic [31:0] hold_wdata_q;

  // synchronize the acknowledge and the core reset
  ubp_sync2 u_ack_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // The core reset synchronizer asserts asynchronously, so it only clears
  // the request flop. Decisions use this second, synchronized copy. It has
  // no reset, so it follows the core reset through hresetn too. It then
  // never shows the core reset after a request has been raised behind it,
  // which would abandon a transfer that the clk half performs.
  ubp_sync2 u_core_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  assign handshake_rst_n = rst_n & core_rst_n;

  // decode the address phase
  assign address_valid = hsel & hready & ((htrans == NONSEQ) | (htrans == SEQ));
  assign bad_format = (hsize != 3'd2) | (haddr[1:0] != 2'd0);

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (address_valid) begin
          if (bad_format || !core_ready) begin
            state_next = FAULT;
          end else begin
            state_next = DATA;
          end
        end
      end
      DATA: begin
        if (!core_ready) begin
          state_next = FAULT;
        end else if (!ack_seen) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (ack_seen) begin
          state_next = ack_error ? FAULT : IDLE;
        end else if (!core_ready) begin
          state_next = FAULT;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // step the transfer and register the response
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
    end else begin
      state_q <= state_next;
      hreadyout_q <= (state_next == IDLE);
      hresp_q <= (state_next == FAULT) | (state_q == FAULT);
      if (state_q == WAIT && ack_seen) begin
        hrdata_q <= ack_rdata;
      end
    end
  end

  // The request follows the state, so that it also rises when its reset
  // is released one edge after the state moved to WAIT.
  always_ff @(posedge hclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= (state_next == WAIT);
    end
  end

  // hold the transfer for the core, only while no request is raised
  always_ff @(posedge hclk) begin
    if (state_q == IDLE && address_valid) begin
      hold_addr_q <= haddr[15:2];
      hold_write_q <= hwrite;
    end
    if (state_q == DATA && state_next == WAIT) begin
      hold_wdata_q <= hwdata;
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;
  assign req = req_q;
  assign hold_addr = hold_addr_q;
  assign hold_write = hold_write_q;
  assign hold_wdata = hold_wdata_q;

  // check that the held transfer never changes under a raised request
  property hold_stable;
    @(posedge hclk) disable iff (!rst_n)
      (req_q && $past(req_q)) |-> ($stable(hold_addr_q) && $stable(hold_write_q) && $stable(hold_wdata_q));
  endproperty

  assert_hold_stable : assert property (hold_stable);

endmodule
