// Boundary of one partition: launch registers, clamps, capture registers

module ubp_part_port #(
  parameter logic [1:0] PART = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         inputs_enable,
  input  logic         clock_enable,
  input  logic         clamp_enable,
  input  logic         bc_launch,
  input  logic [1:0]   bc_kind,
  input  logic [8:0]   bc_addr,
  input  logic [63:0]  bc_data,
  input  logic         hold,
  input  logic         vo_ready,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_cmp,
  input  logic         bist_exp,
  input  logic         bist_clr,
  output logic         bc_ready,
  output logic         st_busy,
  output logic         st_done,
  output logic         vo_tvalid,
  output logic         vo_tlast,
  output logic [31:0]  vo_tdata,
  output logic [3:0]   bist_fail,
  output logic         part_clk,
  output logic [1:0]   part_id,
  output logic         part_test_mode,
  output logic         part_scan_en,
  output logic [1:0]   part_scan_in,
  input  logic [1:0]   part_scan_out,
  output logic         part_bc_valid,
  output logic [1:0]   part_bc_kind,
  output logic [8:0]   part_bc_addr,
  output logic [63:0]  part_bc_data,
  input  logic         part_bc_ready,
  output logic         part_ctl_hold,
  input  logic         part_st_busy,
  input  logic         part_st_done,
  input  logic [31:0]  part_vo_tdata,
  input  logic         part_vo_tvalid,
  input  logic         part_vo_tlast,
  output logic         part_vo_tready,
  output logic         part_bist_en,
  output logic         part_bist_men,
  output logic         part_bist_wen,
  output logic         part_bist_ren,
  output logic [8:0]   part_bist_addr,
  output logic         part_bist_wdata,
  output logic         part_bist_cmp,
  output logic         part_bist_exp,
  output logic         part_bist_clr,
  input  logic [3:0]   part_bist_fail
);

  localparam int OUTPUTS = 43;

  logic                bc_valid_q;
  logic [1:0]          bc_kind_q;
  logic [8:0]          bc_addr_q;
  logic [63:0]         bc_data_q;
  logic                hold_q;
  logic                vo_ready_q;
  logic                bist_en_q;
  logic                bist_men_q;
  logic                bist_wen_q;
  logic                bist_ren_q;
  logic [8:0]          bist_addr_q;
  logic                bist_wdata_q;
  logic                bist_cmp_q;
  logic                bist_exp_q;
  logic                bist_clr_q;
  logic [OUTPUTS-1:0]  raw;
  logic [OUTPUTS-1:0]  clamped;
  logic                bc_ready_q;
  logic                st_busy_q;
  logic                st_done_q;
  logic                vo_tvalid_q;
  logic                vo_tlast_q;
  logic [31:0]         vo_tdata_q;
  logic [3:0]          bist_fail_q;

  // gate the partition clock
  ubp_clkgate u_clkgate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (part_clk)
  );

  // drive the static and test inputs low while the inputs are off
  assign part_id = PART & {2{inputs_enable}};
  assign part_test_mode = test_mode;
  assign part_scan_en = scan_en & inputs_enable;
  assign part_scan_in = scan_in & {2{inputs_enable}};

  // Launch every other input from a register cleared while the inputs are
  // off. The four ports hold equal copies, one next to each partition, and
  // keep stops synthesis from merging them into one.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
      hold_q <= 1'b0;
      vo_ready_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_wdata_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_exp_q <= 1'b0;
      bist_clr_q <= 1'b0;
    end else if (!inputs_enable) begin
      bc_valid_q <= 1'b0;
      hold_q <= 1'b0;
      vo_ready_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_wdata_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_exp_q <= 1'b0;
      bist_clr_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_launch;
      hold_q <= hold;
      vo_ready_q <= vo_ready;
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_wdata_q <= bist_wdata;
      bist_cmp_q <= bist_cmp;
      bist_exp_q <= bist_exp;
      bist_clr_q <= bist_clr;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!inputs_enable) begin
      bc_kind_q <= '0;
      bc_addr_q <= '0;
      bc_data_q <= '0;
      bist_addr_q <= '0;
    end else begin
      if (bc_launch) begin
        bc_kind_q <= bc_kind;
        bc_addr_q <= bc_addr;
        bc_data_q <= bc_data;
      end
      bist_addr_q <= bist_addr;
    end
  end

  assign part_bc_valid = bc_valid_q;
  assign part_bc_kind = bc_kind_q;
  assign part_bc_addr = bc_addr_q;
  assign part_bc_data = bc_data_q;
  assign part_ctl_hold = hold_q;
  assign part_vo_tready = vo_ready_q;
  assign part_bist_en = bist_en_q;
  assign part_bist_men = bist_men_q;
  assign part_bist_wen = bist_wen_q;
  assign part_bist_ren = bist_ren_q;
  assign part_bist_addr = bist_addr_q;
  assign part_bist_wdata = bist_wdata_q;
  assign part_bist_cmp = bist_cmp_q;
  assign part_bist_exp = bist_exp_q;
  assign part_bist_clr = bist_clr_q;

  // clamp every output bit
  assign raw = {part_scan_out, part_bist_fail, part_vo_tlast, part_vo_tvalid, part_vo_tdata, part_st_done, part_st_busy, part_bc_ready};

  for (genvar i = 0; i < OUTPUTS; i++) begin : g_clamp
    ubp_clamp u_clamp (
      .d      (raw[i]),
      .enable (clamp_enable),
      .q      (clamped[i])
    );
  end

  // capture every clamped output except the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_ready_q <= 1'b0;
      st_busy_q <= 1'b0;
      st_done_q <= 1'b0;
      vo_tvalid_q <= 1'b0;
      vo_tlast_q <= 1'b0;
      bist_fail_q <= '0;
    end else begin
      bc_ready_q <= clamped[0];
      st_busy_q <= clamped[1];
      st_done_q <= clamped[2];
      vo_tvalid_q <= clamped[35];
      vo_tlast_q <= clamped[36];
      bist_fail_q <= clamped[40:37];
    end
  end

  always_ff @(posedge clk) begin
    vo_tdata_q <= clamped[34:3];
  end

  assign bc_ready = bc_ready_q;
  assign st_busy = st_busy_q;
  assign st_done = st_done_q;
  assign vo_tvalid = vo_tvalid_q;
  assign vo_tlast = vo_tlast_q;
  assign vo_tdata = vo_tdata_q;
  assign bist_fail = bist_fail_q;
  assign scan_out = clamped[42:41];

endmodule
