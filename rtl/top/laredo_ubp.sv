// laredo-ubp block top

module laredo_ubp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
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
  output logic        irq,
  output logic        pwr_en,
  input  logic        pwr_good,
  input  logic        test_mode,
  input  logic        scan_en,
  // Chains 8 to 10 are the top's own, stitched after synthesis, so their
  // inputs have no load in RTL.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [10:0] scan_out
);

  // resets
  logic         core_rst_n;
  logic         ahb_rst_n;
  logic         core_rst_hclk_n;
  logic         ahb_rst_clk_n;

  // register crossing
  logic         req;
  logic [15:2]  hold_addr;
  logic         hold_write;
  logic [31:0]  hold_wdata;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic         ack_error;
  logic         irq_core;

  // settings and commands
  logic [3:0]   command;
  logic         bist_pending;
  logic [9:0]   nchan;
  logic [15:0]  sound;
  logic [3:0]   term_shift;
  logic [15:0]  settle;
  logic [155:0] origin;
  logic         start_pass;
  logic         power_on;
  logic         power_off;
  logic         start_bist;
  logic         refused;
  logic         engine_busy;
  logic [9:0]   status;

  // power sequencer
  logic         clamp_enable;
  logic         array_rst_n;
  logic         inputs_enable;
  logic         clock_enable;
  logic         array_on;
  logic         array_off;
  logic         pwr_busy;
  logic         pwr_done;
  logic         pwr_fault;

  // ingest and staging
  logic         ingest_idle;
  logic         short_chan;
  logic         long_chan;
  logic [1:0]   stage_full;
  logic [1:0]   stage_release;
  logic [1:0]   stage_write;
  logic [8:0]   stage_write_addr;
  logic [63:0]  stage_write_data;
  logic [1:0]   stage_read;
  logic [8:0]   stage_read_addr;
  logic [63:0]  stage0_rdata;
  logic [63:0]  stage1_rdata;

  // parameter memories
  logic         bcast_pos_read;
  logic         bcast_wgt_read;
  logic [8:0]   param_addr;
  logic         ahb_pos_access;
  logic         ahb_wgt_access;
  logic         ahb_mem_write;
  logic [8:0]   ahb_mem_addr;
  logic [63:0]  ahb_mem_wdata;
  logic [63:0]  ahb_mem_wmask;
  logic [63:0]  pos_rdata;
  logic [63:0]  wgt_rdata;

  // broadcast
  logic         bc_launch;
  logic [1:0]   bc_kind;
  logic [8:0]   bc_addr;
  logic [63:0]  bc_data;
  logic         pass_busy;
  logic [9:0]   bcast_chan;

  // result
  logic [3:0]   vo_ready;
  logic         pass_done;
  logic         drain_busy;

  // BIST
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic         bist_wdata;
  logic         bist_cmp;
  logic         bist_exp;
  logic         bist_clr;
  logic         mem_bist_mode;
  logic         mem_bist_men;
  logic         mem_bist_wen;
  logic         mem_bist_ren;
  logic [8:0]   mem_bist_addr;
  logic [63:0]  mem_bist_wdata;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_pass;
  logic [19:0]  bist_fail;

  // partition boundary, registered side
  logic [3:0]   bc_ready;
  logic [3:0]   st_busy;
  logic [3:0]   st_done;
  logic [3:0]   vo_tvalid;
  logic [3:0]   vo_tlast;
  logic [127:0] vo_tdata;
  logic [15:0]  part_fail;

  // partition pins
  logic [3:0]   p_clk;
  logic [1:0]   p_part_id [4];
  logic [3:0]   p_test_mode;
  logic [3:0]   p_scan_en;
  logic [1:0]   p_scan_in [4];
  logic [1:0]   p_scan_out [4];
  logic [3:0]   p_bc_valid;
  logic [1:0]   p_bc_kind [4];
  logic [8:0]   p_bc_addr [4];
  logic [63:0]  p_bc_data [4];
  logic [3:0]   p_bc_ready;
  logic [3:0]   p_ctl_hold;
  logic [3:0]   p_st_busy;
  logic [3:0]   p_st_done;
  logic [31:0]  p_vo_tdata [4];
  logic [3:0]   p_vo_tvalid;
  logic [3:0]   p_vo_tlast;
  logic [3:0]   p_vo_tready;
  logic [3:0]   p_bist_en;
  logic [3:0]   p_bist_men;
  logic [3:0]   p_bist_wen;
  logic [3:0]   p_bist_ren;
  logic [8:0]   p_bist_addr [4];
  logic [3:0]   p_bist_wdata;
  logic [3:0]   p_bist_cmp;
  logic [3:0]   p_bist_exp;
  logic [3:0]   p_bist_clr;
  logic [3:0]   p_bist_fail [4];

  // synchronize each reset in both domains
  ubp_rst_sync u_rst_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ubp_rst_sync u_rst_sync_ahb (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (ahb_rst_n)
  );

  ubp_rst_sync u_rst_sync_core_hclk (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_hclk_n)
  );

  ubp_rst_sync u_rst_sync_ahb_clk (
    .clk       (clk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (ahb_rst_clk_n)
  );

  // AHB-Lite slave and register bank
  ubp_ahb u_ahb (
    .hclk       (hclk),
    .rst_n      (ahb_rst_n),
    .core_rst_n (core_rst_hclk_n),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .req        (req),
    .hold_addr  (hold_addr),
    .hold_write (hold_write),
    .hold_wdata (hold_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error)
  );

  ubp_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ahb_rst_n    (ahb_rst_clk_n),
    .req          (req),
    .hold_addr    (hold_addr),
    .hold_write   (hold_write),
    .hold_wdata   (hold_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_error    (ack_error),
    .pos_access   (ahb_pos_access),
    .wgt_access   (ahb_wgt_access),
    .mem_write    (ahb_mem_write),
    .mem_addr     (ahb_mem_addr),
    .mem_wdata    (ahb_mem_wdata),
    .mem_wmask    (ahb_mem_wmask),
    .pos_busy     (bcast_pos_read),
    .wgt_busy     (bcast_wgt_read),
    .pos_rdata    (pos_rdata),
    .wgt_rdata    (wgt_rdata),
    .pass_done    (pass_done),
    .bist_done    (bist_done),
    .pwr_done     (pwr_done),
    .short_chan   (short_chan),
    .long_chan    (long_chan),
    .pwr_fault    (pwr_fault),
    .refused      (refused),
    .status       (status),
    .bcast_chan   (bcast_chan),
    .bist_fail    (bist_fail),
    .bist_busy    (bist_busy),
    .command      (command),
    .bist_pending (bist_pending),
    .nchan        (nchan),
    .sound        (sound),
    .term_shift   (term_shift),
    .settle       (settle),
    .origin       (origin),
    .irq          (irq_core)
  );

  ubp_sync2 u_irq_sync (
    .clk   (hclk),
    .rst_n (ahb_rst_n),
    .d     (irq_core),
    .q     (irq)
  );

  assign status = {ingest_idle, stage_full, bist_pass, bist_busy, pwr_busy, array_on, drain_busy, engine_busy, pass_busy};

  // commands
  ubp_ctrl u_ctrl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .command     (command),
    .array_on    (array_on),
    .array_off   (array_off),
    .pass_busy   (pass_busy),
    .drain_busy  (drain_busy),
    .part_busy   (st_busy),
    .bist_busy   (bist_busy),
    .ingest_idle (ingest_idle),
    .stage_full  (stage_full),
    .nchan       (nchan),
    .start_pass  (start_pass),
    .power_on    (power_on),
    .power_off   (power_off),
    .start_bist  (start_bist),
    .refused     (refused),
    .engine_busy (engine_busy)
  );

  // power sequencer
  ubp_pwrseq u_pwrseq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .power_on      (power_on),
    .power_off     (power_off),
    .settle        (settle),
    .pwr_good      (pwr_good),
    .pwr_en        (pwr_en),
    .clamp_enable  (clamp_enable),
    .array_rst_n   (array_rst_n),
    .inputs_enable (inputs_enable),
    .clock_enable  (clock_enable),
    .array_on      (array_on),
    .array_off     (array_off),
    .busy          (pwr_busy),
    .done          (pwr_done),
    .fault         (pwr_fault)
  );

  // ingest
  ubp_ingest u_ingest (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .term_shift    (term_shift),
    .pause         (bist_pending),
    .bist_busy     (bist_busy),
    .stage_release (stage_release),
    .stage_full    (stage_full),
    .idle          (ingest_idle),
    .short_chan    (short_chan),
    .long_chan     (long_chan),
    .write_enable  (stage_write),
    .write_addr    (stage_write_addr),
    .write_data    (stage_write_data)
  );

  // stage buffers, written by ingest while free and read by the broadcast while full
  ubp_sram512x64 u_stage0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bist_mode  (mem_bist_mode),
    .men        (stage_write[0] | stage_read[0]),
    .wen        (stage_write[0]),
    .ren        (stage_read[0]),
    .addr       (stage_read[0] ? stage_read_addr : stage_write_addr),
    .wdata      (stage_write_data),
    .wmask      ({64{1'b1}}),
    .bist_men   (mem_bist_men),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_wdata (mem_bist_wdata),
    .rdata_q    (stage0_rdata)
  );

  ubp_sram512x64 u_stage1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bist_mode  (mem_bist_mode),
    .men        (stage_write[1] | stage_read[1]),
    .wen        (stage_write[1]),
    .ren        (stage_read[1]),
    .addr       (stage_read[1] ? stage_read_addr : stage_write_addr),
    .wdata      (stage_write_data),
    .wmask      ({64{1'b1}}),
    .bist_men   (mem_bist_men),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_wdata (mem_bist_wdata),
    .rdata_q    (stage1_rdata)
  );

  // parameter memories, the broadcast's reads going first
  ubp_sram512x64 u_pos (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bist_mode  (mem_bist_mode),
    .men        (bcast_pos_read | ahb_pos_access),
    .wen        (ahb_pos_access & ahb_mem_write),
    .ren        (bcast_pos_read | (ahb_pos_access & ~ahb_mem_write)),
    .addr       (bcast_pos_read ? param_addr : ahb_mem_addr),
    .wdata      (ahb_mem_wdata),
    .wmask      (ahb_mem_wmask),
    .bist_men   (mem_bist_men),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_wdata (mem_bist_wdata),
    .rdata_q    (pos_rdata)
  );

  ubp_sram512x64 u_wgt (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bist_mode  (mem_bist_mode),
    .men        (bcast_wgt_read | ahb_wgt_access),
    .wen        (ahb_wgt_access & ahb_mem_write),
    .ren        (bcast_wgt_read | (ahb_wgt_access & ~ahb_mem_write)),
    .addr       (bcast_wgt_read ? param_addr : ahb_mem_addr),
    .wdata      (ahb_mem_wdata),
    .wmask      (ahb_mem_wmask),
    .bist_men   (mem_bist_men),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_wdata (mem_bist_wdata),
    .rdata_q    (wgt_rdata)
  );

  // broadcast
  ubp_bcast u_bcast (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (start_pass),
    .abort         (pwr_fault),
    .nchan         (nchan),
    .sound         (sound),
    .origin        (origin),
    .stage_full    (stage_full),
    .stage_release (stage_release),
    .stage_read    (stage_read),
    .stage_addr    (stage_read_addr),
    .stage0_rdata  (stage0_rdata),
    .stage1_rdata  (stage1_rdata),
    .pos_read      (bcast_pos_read),
    .wgt_read      (bcast_wgt_read),
    .param_addr    (param_addr),
    .pos_rdata     (pos_rdata),
    .wgt_rdata     (wgt_rdata),
    .ready         (bc_ready),
    .launch        (bc_launch),
    .kind          (bc_kind),
    .addr          (bc_addr),
    .data          (bc_data),
    .pass_busy     (pass_busy),
    .channels_done (bcast_chan)
  );

  // result drain
  ubp_result u_result (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .abort         (pwr_fault),
    .st_done       (st_done),
    .vo_tvalid     (vo_tvalid),
    .vo_tlast      (vo_tlast),
    .vo_tdata      (vo_tdata),
    .vo_tready     (vo_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .pass_done     (pass_done),
    .drain_busy    (drain_busy)
  );

  // memory BIST
  ubp_mbist u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (start_bist),
    .abort          (pwr_fault),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_cmp       (bist_cmp),
    .bist_exp       (bist_exp),
    .bist_clr       (bist_clr),
    .part_fail      (part_fail),
    .mem_bist_mode  (mem_bist_mode),
    .mem_bist_men   (mem_bist_men),
    .mem_bist_wen   (mem_bist_wen),
    .mem_bist_ren   (mem_bist_ren),
    .mem_bist_addr  (mem_bist_addr),
    .mem_bist_wdata (mem_bist_wdata),
    .mem_rdata      ({wgt_rdata, pos_rdata, stage1_rdata, stage0_rdata}),
    .busy           (bist_busy),
    .done           (bist_done),
    .pass           (bist_pass),
    .fail           (bist_fail)
  );

  // partition boundaries
  for (genvar p = 0; p < 4; p++) begin : g_port
    ubp_part_port #(
      .PART (2'(p))
    ) u_port (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (scan_in[2*p +: 2]),
      .scan_out        (scan_out[2*p +: 2]),
      .inputs_enable   (inputs_enable),
      .clock_enable    (clock_enable),
      .clamp_enable    (clamp_enable),
      .bc_launch       (bc_launch),
      .bc_kind         (bc_kind),
      .bc_addr         (bc_addr),
      .bc_data         (bc_data),
      .hold            (bist_busy),
      .vo_ready        (vo_ready[p]),
      .bist_en         (bist_en),
      .bist_men        (bist_men),
      .bist_wen        (bist_wen),
      .bist_ren        (bist_ren),
      .bist_addr       (bist_addr),
      .bist_wdata      (bist_wdata),
      .bist_cmp        (bist_cmp),
      .bist_exp        (bist_exp),
      .bist_clr        (bist_clr),
      .bc_ready        (bc_ready[p]),
      .st_busy         (st_busy[p]),
      .st_done         (st_done[p]),
      .vo_tvalid       (vo_tvalid[p]),
      .vo_tlast        (vo_tlast[p]),
      .vo_tdata        (vo_tdata[32*p +: 32]),
      .bist_fail       (part_fail[4*p +: 4]),
      .part_clk        (p_clk[p]),
      .part_id         (p_part_id[p]),
      .part_test_mode  (p_test_mode[p]),
      .part_scan_en    (p_scan_en[p]),
      .part_scan_in    (p_scan_in[p]),
      .part_scan_out   (p_scan_out[p]),
      .part_bc_valid   (p_bc_valid[p]),
      .part_bc_kind    (p_bc_kind[p]),
      .part_bc_addr    (p_bc_addr[p]),
      .part_bc_data    (p_bc_data[p]),
      .part_bc_ready   (p_bc_ready[p]),
      .part_ctl_hold   (p_ctl_hold[p]),
      .part_st_busy    (p_st_busy[p]),
      .part_st_done    (p_st_done[p]),
      .part_vo_tdata   (p_vo_tdata[p]),
      .part_vo_tvalid  (p_vo_tvalid[p]),
      .part_vo_tlast   (p_vo_tlast[p]),
      .part_vo_tready  (p_vo_tready[p]),
      .part_bist_en    (p_bist_en[p]),
      .part_bist_men   (p_bist_men[p]),
      .part_bist_wen   (p_bist_wen[p]),
      .part_bist_ren   (p_bist_ren[p]),
      .part_bist_addr  (p_bist_addr[p]),
      .part_bist_wdata (p_bist_wdata[p]),
      .part_bist_cmp   (p_bist_cmp[p]),
      .part_bist_exp   (p_bist_exp[p]),
      .part_bist_clr   (p_bist_clr[p]),
      .part_bist_fail  (p_bist_fail[p])
    );
  end

  // The top's own scan chains are stitched after synthesis.
  assign scan_out[10:8] = 3'b000;

  // partitions
  ubp_part u_part0 (
    .clk        (p_clk[0]),
    .rst_n      (array_rst_n),
    .part_id    (p_part_id[0]),
    .test_mode  (p_test_mode[0]),
    .scan_en    (p_scan_en[0]),
    .scan_in    (p_scan_in[0]),
    .scan_out   (p_scan_out[0]),
    .bc_valid   (p_bc_valid[0]),
    .bc_kind    (p_bc_kind[0]),
    .bc_addr    (p_bc_addr[0]),
    .bc_data    (p_bc_data[0]),
    .bc_ready   (p_bc_ready[0]),
    .ctl_hold   (p_ctl_hold[0]),
    .st_busy    (p_st_busy[0]),
    .st_done    (p_st_done[0]),
    .vo_tdata   (p_vo_tdata[0]),
    .vo_tvalid  (p_vo_tvalid[0]),
    .vo_tlast   (p_vo_tlast[0]),
    .vo_tready  (p_vo_tready[0]),
    .bist_en    (p_bist_en[0]),
    .bist_men   (p_bist_men[0]),
    .bist_wen   (p_bist_wen[0]),
    .bist_ren   (p_bist_ren[0]),
    .bist_addr  (p_bist_addr[0]),
    .bist_wdata (p_bist_wdata[0]),
    .bist_cmp   (p_bist_cmp[0]),
    .bist_exp   (p_bist_exp[0]),
    .bist_clr   (p_bist_clr[0]),
    .bist_fail  (p_bist_fail[0])
  );

  ubp_part u_part1 (
    .clk        (p_clk[1]),
    .rst_n      (array_rst_n),
    .part_id    (p_part_id[1]),
    .test_mode  (p_test_mode[1]),
    .scan_en    (p_scan_en[1]),
    .scan_in    (p_scan_in[1]),
    .scan_out   (p_scan_out[1]),
    .bc_valid   (p_bc_valid[1]),
    .bc_kind    (p_bc_kind[1]),
    .bc_addr    (p_bc_addr[1]),
    .bc_data    (p_bc_data[1]),
    .bc_ready   (p_bc_ready[1]),
    .ctl_hold   (p_ctl_hold[1]),
    .st_busy    (p_st_busy[1]),
    .st_done    (p_st_done[1]),
    .vo_tdata   (p_vo_tdata[1]),
    .vo_tvalid  (p_vo_tvalid[1]),
    .vo_tlast   (p_vo_tlast[1]),
    .vo_tready  (p_vo_tready[1]),
    .bist_en    (p_bist_en[1]),
    .bist_men   (p_bist_men[1]),
    .bist_wen   (p_bist_wen[1]),
    .bist_ren   (p_bist_ren[1]),
    .bist_addr  (p_bist_addr[1]),
    .bist_wdata (p_bist_wdata[1]),
    .bist_cmp   (p_bist_cmp[1]),
    .bist_exp   (p_bist_exp[1]),
    .bist_clr   (p_bist_clr[1]),
    .bist_fail  (p_bist_fail[1])
  );

  ubp_part u_part2 (
    .clk        (p_clk[2]),
    .rst_n      (array_rst_n),
    .part_id    (p_part_id[2]),
    .test_mode  (p_test_mode[2]),
    .scan_en    (p_scan_en[2]),
    .scan_in    (p_scan_in[2]),
    .scan_out   (p_scan_out[2]),
    .bc_valid   (p_bc_valid[2]),
    .bc_kind    (p_bc_kind[2]),
    .bc_addr    (p_bc_addr[2]),
    .bc_data    (p_bc_data[2]),
    .bc_ready   (p_bc_ready[2]),
    .ctl_hold   (p_ctl_hold[2]),
    .st_busy    (p_st_busy[2]),
    .st_done    (p_st_done[2]),
    .vo_tdata   (p_vo_tdata[2]),
    .vo_tvalid  (p_vo_tvalid[2]),
    .vo_tlast   (p_vo_tlast[2]),
    .vo_tready  (p_vo_tready[2]),
    .bist_en    (p_bist_en[2]),
    .bist_men   (p_bist_men[2]),
    .bist_wen   (p_bist_wen[2]),
    .bist_ren   (p_bist_ren[2]),
    .bist_addr  (p_bist_addr[2]),
    .bist_wdata (p_bist_wdata[2]),
    .bist_cmp   (p_bist_cmp[2]),
    .bist_exp   (p_bist_exp[2]),
    .bist_clr   (p_bist_clr[2]),
    .bist_fail  (p_bist_fail[2])
  );

  ubp_part u_part3 (
    .clk        (p_clk[3]),
    .rst_n      (array_rst_n),
    .part_id    (p_part_id[3]),
    .test_mode  (p_test_mode[3]),
    .scan_en    (p_scan_en[3]),
    .scan_in    (p_scan_in[3]),
    .scan_out   (p_scan_out[3]),
    .bc_valid   (p_bc_valid[3]),
    .bc_kind    (p_bc_kind[3]),
    .bc_addr    (p_bc_addr[3]),
    .bc_data    (p_bc_data[3]),
    .bc_ready   (p_bc_ready[3]),
    .ctl_hold   (p_ctl_hold[3]),
    .st_busy    (p_st_busy[3]),
    .st_done    (p_st_done[3]),
    .vo_tdata   (p_vo_tdata[3]),
    .vo_tvalid  (p_vo_tvalid[3]),
    .vo_tlast   (p_vo_tlast[3]),
    .vo_tready  (p_vo_tready[3]),
    .bist_en    (p_bist_en[3]),
    .bist_men   (p_bist_men[3]),
    .bist_wen   (p_bist_wen[3]),
    .bist_ren   (p_bist_ren[3]),
    .bist_addr  (p_bist_addr[3]),
    .bist_wdata (p_bist_wdata[3]),
    .bist_cmp   (p_bist_cmp[3]),
    .bist_exp   (p_bist_exp[3]),
    .bist_clr   (p_bist_clr[3]),
    .bist_fail  (p_bist_fail[3])
  );

  // Check that every partition input is low while the inputs are off. The
  // clock is covered through its gate's enable, which is the same register.
  for (genvar p = 0; p < 4; p++) begin : g_check
    logic [101:0] inputs;

    assign inputs = {p_part_id[p], p_test_mode[p], p_scan_en[p], p_scan_in[p], p_bc_valid[p], p_bc_kind[p],
                     p_bc_addr[p], p_bc_data[p], p_ctl_hold[p], p_vo_tready[p], p_bist_en[p], p_bist_men[p],
                     p_bist_wen[p], p_bist_ren[p], p_bist_addr[p], p_bist_wdata[p], p_bist_cmp[p],
                     p_bist_exp[p], p_bist_clr[p], clock_enable};

    property inputs_low_when_off;
      @(posedge clk) disable iff (!core_rst_n)
        (!inputs_enable && $past(!inputs_enable)) |-> (inputs == '0);
    endproperty

    assert_inputs_low_when_off : assert property (inputs_low_when_off);
  end

endmodule
