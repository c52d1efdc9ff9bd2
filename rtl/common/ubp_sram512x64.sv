// SRAM wrapper, 512 x 64

module ubp_sram512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata_q
);

  logic        bist_en_q;
  logic        bist_en_prev_q;
  logic        quiet;
  logic        macro_men;
  logic        macro_bist_men;
  logic        read_issued_q;
  logic [63:0] macro_dout;

  // sequence the BIST enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_en_prev_q <= 1'b0;
    end else begin
      bist_en_q <= bist_mode;
      bist_en_prev_q <= bist_en_q;
    end
  end

  // The macro allows no access at the edge before or after A_BIST_EN
  // changes, and its model does not check this, so both enables are
  // held low around the change here.
  assign quiet = (bist_mode != bist_en_q) | (bist_en_q != bist_en_prev_q);
  assign macro_men = men & ~quiet;
  assign macro_bist_men = bist_men & ~quiet;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  // capture read data at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
    end else begin
      read_issued_q <= bist_en_q ? (macro_bist_men & bist_ren) : (macro_men & ren);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued_q) begin
      rdata_q <= macro_dout;
    end
  end

  // check the quiet edges around A_BIST_EN
  property no_access_around_bist_enable;
    @(posedge clk) disable iff (!rst_n)
      (bist_en_q != bist_en_prev_q) |-> !(macro_men || macro_bist_men);
  endproperty

  assert_no_access_around_bist_enable : assert property (no_access_around_bist_enable);

endmodule
