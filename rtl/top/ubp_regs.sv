// Register bank, clk half of the register crossing

module ubp_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ahb_rst_n,
  input  logic         req,
  input  logic [15:2]  hold_addr,
  input  logic         hold_write,
  input  logic [31:0]  hold_wdata,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_error,
  output logic         pos_access,
  output logic         wgt_access,
  output logic         mem_write,
  output logic [8:0]   mem_addr,
  output logic [63:0]  mem_wdata,
  output logic [63:0]  mem_wmask,
  input  logic         pos_busy,
  input  logic         wgt_busy,
  input  logic [63:0]  pos_rdata,
  input  logic [63:0]  wgt_rdata,
  input  logic         pass_done,
  input  logic         bist_done,
  input  logic         pwr_done,
  input  logic         short_chan,
  input  logic         long_chan,
  input  logic         pwr_fault,
  input  logic         refused,
  input  logic [9:0]   status,
  input  logic [9:0]   bcast_chan,
  input  logic [19:0]  bist_fail,
  input  logic         bist_busy,
  output logic [3:0]   command,
  output logic         bist_pending,
  output logic [9:0]   nchan,
  output logic [15:0]  sound,
  output logic [3:0]   term_shift,
  output logic [15:0]  settle,
  output logic [155:0] origin,
  output logic         irq
);

  localparam logic [31:0] ID_VALUE = 32'h5542_5001;

  logic        handshake_rst_n;
  logic        req_seen;
  logic        ack_q;
  logic        access_q;
  logic        wait_q;
  logic        read_first_q;
  logic        read_second_q;
  logic        busy;
  logic        start;
  logic        finish;
  logic        is_pos;
  logic        is_wgt;
  logic        is_mem;
  logic        is_page0;
  logic [5:0]  index;
  logic [1:0]  brick;
  logic        mapped;
  logic [31:0] reg_rdata;
  logic        mem_request;
  logic        port_free;
  logic        grant;
  logic [63:0] mem_rdata;
  logic [31:0] mem_half;
  logic        reg_write;
  logic        ctrl_write;
  logic [3:0]  command_bits;
  logic        one_command;
  logic [31:0] ack_rdata_q;
  logic        ack_error_q;
  logic [3:0]  command_q;
  logic [2:0]  irq_status_q;
  logic [3:0]  irq_enable_q;
  logic [3:0]  error_q;
  logic [9:0]  nchan_q;
  logic [15:0] sound_q;
  logic [3:0]  term_shift_q;
  logic [15:0] settle_q;
  logic [12:0] origin_x_q [4];
  logic [12:0] origin_y_q [4];
  logic [12:0] origin_z_q [4];
  logic [2:0]  irq_status_set;
  logic [2:0]  irq_status_clear;
  logic [3:0]  error_set;
  logic [3:0]  error_clear;
  logic        irq_q;

  // synchronize the request
  assign handshake_rst_n = rst_n & ahb_rst_n;

  ubp_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // The hresetn synchronizer clears req_seen asynchronously. Only access_q
  // samples it, so the rest of the bank sees a clean start of the transfer.
  assign busy = access_q | wait_q | read_first_q | read_second_q;
  assign start = req_seen & ~ack_q & ~busy;

  // decode the held address
  assign is_pos = hold_addr[15:12] == 4'h1;
  assign is_wgt = hold_addr[15:12] == 4'h2;
  assign is_mem = is_pos | is_wgt;
  assign is_page0 = hold_addr[15:8] == 8'h00;
  assign index = hold_addr[7:2];
  assign brick = index[2:1] + 2'd2;

  always_comb begin
    mapped = is_page0;
    reg_rdata = '0;
    case (index)
      6'd0: reg_rdata = ID_VALUE;
      6'd1: reg_rdata = '0;
      6'd2: reg_rdata = {22'd0, status};
      6'd3: reg_rdata = {29'd0, irq_status_q};
      6'd4: reg_rdata = {28'd0, irq_enable_q};
      6'd5: reg_rdata = {28'd0, error_q};
      6'd6: reg_rdata = {22'd0, nchan_q};
      6'd7: reg_rdata = {16'd0, sound_q};
      6'd8: reg_rdata = {28'd0, term_shift_q};
      6'd9: reg_rdata = {16'd0, settle_q};
      6'd12, 6'd14, 6'd16, 6'd18: reg_rdata = {3'd0, origin_y_q[brick], 3'd0, origin_x_q[brick]};
      6'd13, 6'd15, 6'd17, 6'd19: reg_rdata = {19'd0, origin_z_q[brick]};
      6'd20: reg_rdata = {22'd0, bcast_chan};
      6'd21: reg_rdata = {12'd0, bist_fail};
      default: mapped = 1'b0;
    endcase
  end

  // arbitrate for the parameter memory port, the broadcast going first
  assign mem_request = (access_q & is_mem & ~bist_busy) | wait_q;
  assign port_free = is_pos ? ~pos_busy : ~wgt_busy;
  assign grant = mem_request & port_free;
  assign pos_access = grant & is_pos;
  assign wgt_access = grant & is_wgt;
  assign mem_write = hold_write;
  assign mem_addr = hold_addr[11:3];
  assign mem_wdata = {hold_wdata, hold_wdata};
  assign mem_wmask = hold_addr[2] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign mem_rdata = is_pos ? pos_rdata : wgt_rdata;
  assign mem_half = hold_addr[2] ? mem_rdata[63:32] : mem_rdata[31:0];

  assign finish = (access_q & ~(is_mem & ~bist_busy)) | (grant & hold_write) | read_second_q;

  // step the transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      wait_q <= 1'b0;
      read_first_q <= 1'b0;
      read_second_q <= 1'b0;
    end else begin
      access_q <= start;
      wait_q <= mem_request & ~port_free;
      read_first_q <= grant & ~hold_write;
      read_second_q <= read_first_q;
    end
  end

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_seen & (ack_q | finish);
    end
  end

  // hold the response for the hclk side
  always_ff @(posedge clk) begin
    if (access_q) begin
      ack_rdata_q <= reg_rdata;
      ack_error_q <= is_mem ? bist_busy : ~mapped;
    end else if (read_second_q) begin
      ack_rdata_q <= mem_half;
    end
  end

  // decode writes and commands
  assign reg_write = access_q & hold_write & mapped;
  assign ctrl_write = reg_write & (index == 6'd1);
  assign command_bits = hold_wdata[3:0];
  assign one_command = (command_bits != 4'd0) & ((command_bits & (command_bits - 4'd1)) == 4'd0);
  assign bist_pending = (ctrl_write & command_bits[3]) | command_q[3];

  // collect events, a set winning over a clear in the same cycle
  assign irq_status_set = {pwr_done, bist_done, pass_done};
  assign irq_status_clear = (reg_write && index == 6'd3) ? hold_wdata[2:0] : 3'd0;
  assign error_set = {refused | (ctrl_write & (command_bits != 4'd0) & ~one_command), pwr_fault, long_chan, short_chan};
  assign error_clear = (reg_write && index == 6'd5) ? hold_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_q <= '0;
      irq_status_q <= '0;
      irq_enable_q <= 4'hF;
      error_q <= '0;
      nchan_q <= 10'd512;
      sound_q <= 16'h2AAB;
      term_shift_q <= 4'd1;
      settle_q <= 16'd256;
      irq_q <= 1'b0;
    end else begin
      command_q <= (ctrl_write & one_command) ? command_bits : 4'd0;
      irq_status_q <= (irq_status_q & ~irq_status_clear) | irq_status_set;
      error_q <= (error_q & ~error_clear) | error_set;
      if (reg_write) begin
        case (index)
          6'd4: irq_enable_q <= hold_wdata[3:0];
          6'd6: nchan_q <= hold_wdata[9:0];
          6'd7: sound_q <= hold_wdata[15:0];
          6'd8: term_shift_q <= hold_wdata[3:0];
          6'd9: settle_q <= hold_wdata[15:0];
          default: ;
        endcase
      end
      irq_q <= (|(irq_status_q & irq_enable_q[2:0])) | ((|error_q) & irq_enable_q[3]);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_origin
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        origin_x_q[b] <= '0;
        origin_y_q[b] <= '0;
        origin_z_q[b] <= '0;
      end else if (reg_write && index == 6'(12 + 2 * b)) begin
        origin_x_q[b] <= hold_wdata[12:0];
        origin_y_q[b] <= hold_wdata[28:16];
      end else if (reg_write && index == 6'(13 + 2 * b)) begin
        origin_z_q[b] <= hold_wdata[12:0];
      end
    end

    assign origin[39*b +: 39] = {origin_z_q[b], origin_y_q[b], origin_x_q[b]};
  end

  assign ack = ack_q;
  assign ack_rdata = ack_rdata_q;
  assign ack_error = ack_error_q;
  assign command = command_q;
  assign nchan = nchan_q;
  assign sound = sound_q;
  assign term_shift = term_shift_q;
  assign settle = settle_q;
  assign irq = irq_q;

  // check that a memory access waits at most two cycles for the port
  property short_port_wait;
    @(posedge clk) disable iff (!rst_n)
      (wait_q && $past(wait_q)) |=> !wait_q;
  endproperty

  assert_short_port_wait : assert property (short_port_wait);

endmodule
