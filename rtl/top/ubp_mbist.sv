// Memory BIST controller, March C-

module ubp_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         abort,
  output logic         bist_en,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [8:0]   bist_addr,
  output logic         bist_wdata,
  output logic         bist_cmp,
  output logic         bist_exp,
  output logic         bist_clr,
  input  logic [15:0]  part_fail,
  output logic         mem_bist_mode,
  output logic         mem_bist_men,
  output logic         mem_bist_wen,
  output logic         mem_bist_ren,
  output logic [8:0]   mem_bist_addr,
  output logic [63:0]  mem_bist_wdata,
  input  logic [255:0] mem_rdata,
  output logic         busy,
  output logic         done,
  output logic         pass,
  output logic [19:0]  fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    SETTLE,
    LEAVE
  } state_t;

  state_t      state_q;
  logic [4:0]  wait_q;
  logic [2:0]  element_q;
  logic [8:0]  address_q;
  logic        phase_q;
  logic        single;
  logic        down;
  logic        op_read;
  logic        op_write;
  logic        step_address;
  logic        element_end;
  logic        march_end;
  logic        next_down;
  logic        en_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic        wdata_q;
  logic        cmp_q;
  logic        exp_q;
  logic        clr_q;
  logic        done_q;
  logic        pass_q;
  logic [19:0] fail_q;
  logic [3:0]  top_fail;

  // Elements: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  assign single = (element_q == 3'd0) | (element_q == 3'd5);
  assign down = (element_q == 3'd3) | (element_q == 3'd4);
  assign next_down = (element_q == 3'd2) | (element_q == 3'd3);
  assign op_read = single ? (element_q == 3'd5) : ~phase_q;
  assign op_write = single ? (element_q == 3'd0) : phase_q;
  assign step_address = single | phase_q;
  assign element_end = down ? (address_q == 9'd0) : (address_q == 9'd511);
  assign march_end = step_address & element_end & (element_q == 3'd5);

  // Leave idle cycles around each change of bist_en, since the SRAM
  // wrappers drop every access at the edges next to it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_q <= '0;
      element_q <= '0;
      address_q <= '0;
      phase_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      fail_q <= '0;
    end else begin
      done_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= ENTER;
            wait_q <= 5'd4;
            element_q <= '0;
            address_q <= '0;
            phase_q <= 1'b0;
            pass_q <= 1'b0;
          end
        end
        ENTER: begin
          wait_q <= wait_q - 5'd1;
          if (wait_q == 5'd1) begin
            state_q <= MARCH;
          end
        end
        MARCH: begin
          phase_q <= ~single & ~phase_q;
          if (march_end) begin
            state_q <= SETTLE;
            wait_q <= 5'd24;
          end else if (step_address && element_end) begin
            element_q <= element_q + 3'd1;
            address_q <= next_down ? 9'd511 : 9'd0;
          end else if (step_address) begin
            address_q <= down ? address_q - 9'd1 : address_q + 9'd1;
          end
        end
        SETTLE: begin
          wait_q <= wait_q - 5'd1;
          if (wait_q == 5'd1) begin
            state_q <= LEAVE;
            wait_q <= 5'd4;
            fail_q <= {part_fail, top_fail};
            pass_q <= {part_fail, top_fail} == 20'd0;
          end
        end
        LEAVE: begin
          wait_q <= wait_q - 5'd1;
          if (wait_q == 5'd1) begin
            state_q <= IDLE;
            done_q <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
      if (abort && state_q != IDLE && state_q != LEAVE) begin
        state_q <= LEAVE;
        wait_q <= 5'd4;
        fail_q <= '1;
        pass_q <= 1'b0;
      end
    end
  end

  // register the BIST bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= 1'b0;
      cmp_q <= 1'b0;
      exp_q <= 1'b0;
      clr_q <= 1'b0;
    end else begin
      en_q <= (state_q == ENTER) | (state_q == MARCH) | (state_q == SETTLE);
      men_q <= (state_q == MARCH);
      wen_q <= (state_q == MARCH) & op_write;
      ren_q <= (state_q == MARCH) & op_read;
      addr_q <= address_q;
      wdata_q <= (element_q == 3'd1) | (element_q == 3'd3);
      cmp_q <= (state_q == MARCH) & op_read;
      exp_q <= (element_q == 3'd2) | (element_q == 3'd4);
      clr_q <= (state_q == ENTER);
    end
  end

  // the top's four macros go through a collar like the partitions'
  ubp_bist_collar #(
    .MACROS (4)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (en_q),
    .bist_men       (men_q),
    .bist_wen       (wen_q),
    .bist_ren       (ren_q),
    .bist_addr      (addr_q),
    .bist_wdata     (wdata_q),
    .bist_cmp       (cmp_q),
    .bist_exp       (exp_q),
    .bist_clr       (clr_q),
    .mem_bist_mode  (mem_bist_mode),
    .mem_bist_men   (mem_bist_men),
    .mem_bist_wen   (mem_bist_wen),
    .mem_bist_ren   (mem_bist_ren),
    .mem_bist_addr  (mem_bist_addr),
    .mem_bist_wdata (mem_bist_wdata),
    .mem_rdata      (mem_rdata),
    .fail           (top_fail)
  );

  assign bist_en = en_q;
  assign bist_men = men_q;
  assign bist_wen = wen_q;
  assign bist_ren = ren_q;
  assign bist_addr = addr_q;
  assign bist_wdata = wdata_q;
  assign bist_cmp = cmp_q;
  assign bist_exp = exp_q;
  assign bist_clr = clr_q;
  assign busy = (state_q != IDLE) | start;
  assign done = done_q;
  assign pass = pass_q;
  assign fail = fail_q;

endmodule
