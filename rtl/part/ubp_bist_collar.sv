// Memory BIST collar

module ubp_bist_collar #(
  parameter int MACROS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_wdata,
  input  logic                 bist_cmp,
  input  logic                 bist_exp,
  input  logic                 bist_clr,
  output logic                 mem_bist_mode,
  output logic                 mem_bist_men,
  output logic                 mem_bist_wen,
  output logic                 mem_bist_ren,
  output logic [8:0]           mem_bist_addr,
  output logic [63:0]          mem_bist_wdata,
  input  logic [MACROS*64-1:0] mem_rdata,
  output logic [MACROS-1:0]    fail
);

  logic        wdata_q;
  logic        cmp_q;
  logic        clr_q;
  logic [1:0]  cmp_delay_q;
  logic        exp_q;
  logic [1:0]  exp_delay_q;
  logic [MACROS-1:0] mismatch_q;
  logic [MACROS-1:0] fail_q;

  // register the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_bist_mode <= 1'b0;
      mem_bist_men <= 1'b0;
      mem_bist_wen <= 1'b0;
      mem_bist_ren <= 1'b0;
      cmp_q <= 1'b0;
      clr_q <= 1'b0;
    end else begin
      mem_bist_mode <= bist_en;
      mem_bist_men <= bist_men;
      mem_bist_wen <= bist_wen;
      mem_bist_ren <= bist_ren;
      cmp_q <= bist_cmp;
      clr_q <= bist_clr;
    end
  end

  always_ff @(posedge clk) begin
    mem_bist_addr <= bist_addr;
    wdata_q <= bist_wdata;
    exp_q <= bist_exp;
  end

  assign mem_bist_wdata = {64{wdata_q}};

  // align the expected value with the captured read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_delay_q <= '0;
    end else begin
      cmp_delay_q <= {cmp_delay_q[0], cmp_q};
    end
  end

  always_ff @(posedge clk) begin
    exp_delay_q <= {exp_delay_q[0], exp_q};
  end

  // compare each macro, then hold its flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
      fail_q <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        mismatch_q[m] <= cmp_delay_q[1] && (mem_rdata[m*64 +: 64] != {64{exp_delay_q[1]}});
      end
      if (clr_q) begin
        fail_q <= '0;
      end else begin
        fail_q <= fail_q | mismatch_q;
      end
    end
  end

  assign fail = fail_q;

endmodule
