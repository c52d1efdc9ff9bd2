// Top-level testbench of laredo_ubp

module laredo_ubp_tb;

  // register map
  // One lane a partition: a channel takes 2,048 cycles at the peak of one
  // voxel a cycle.
  localparam int PEAK_CHANNEL_CYCLES = 2048;

  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CTRL       = 16'h0004;
  localparam logic [15:0] REG_STATUS     = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_ERROR      = 16'h0014;
  localparam logic [15:0] REG_NCHAN      = 16'h0018;
  localparam logic [15:0] REG_SOUND      = 16'h001C;
  localparam logic [15:0] REG_TERM_SHIFT = 16'h0020;
  localparam logic [15:0] REG_SETTLE     = 16'h0024;
  localparam logic [15:0] REG_ORIGIN     = 16'h0030;
  localparam logic [15:0] REG_BCAST_CHAN = 16'h0050;
  localparam logic [15:0] REG_BIST_FAIL  = 16'h0054;
  localparam logic [15:0] MEM_POS        = 16'h1000;
  localparam logic [15:0] MEM_WGT        = 16'h2000;

  localparam logic [31:0] ID_VALUE       = 32'h5542_5001;

  localparam logic [31:0] CMD_PASS_START = 32'h1;
  localparam logic [31:0] CMD_PWR_ON     = 32'h2;
  localparam logic [31:0] CMD_PWR_OFF    = 32'h4;
  localparam logic [31:0] CMD_BIST_START = 32'h8;

  localparam int ST_PASS_BUSY   = 0;
  localparam int ST_ENGINE_BUSY = 1;
  localparam int ST_DRAIN_BUSY  = 2;
  localparam int ST_ARRAY_ON    = 3;
  localparam int ST_PWR_BUSY    = 4;
  localparam int ST_BIST_BUSY   = 5;
  localparam int ST_BIST_PASS   = 6;
  localparam int ST_STAGE0_FULL = 7;
  localparam int ST_STAGE1_FULL = 8;
  localparam int ST_INGEST_IDLE = 9;

  localparam logic [31:0] IRQ_PASS_DONE  = 32'h1;
  localparam logic [31:0] IRQ_BIST_DONE  = 32'h2;
  localparam logic [31:0] IRQ_PWR_DONE   = 32'h4;

  localparam logic [31:0] ERR_SHORT_CHAN = 32'h1;
  localparam logic [31:0] ERR_LONG_CHAN  = 32'h2;
  localparam logic [31:0] ERR_PWR_FAULT  = 32'h4;
  localparam logic [31:0] ERR_REFUSED    = 32'h8;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;

  localparam int BRICK_VOXELS = 2048;
  localparam int PASS_BEATS   = 8192;
  localparam int MAX_BEATS    = 32768;

  localparam int EXPECT_PASS0 = 0;
  localparam int EXPECT_PASS1 = 1;
  localparam int EXPECT_ZERO  = 2;

  localparam real HCLK_PERIOD_NS = 13.33;
  localparam real EDGE_GUARD_NS  = 0.01;

  // clocks and resets
  logic clk;
  logic clk_early;
  logic hclk;
  logic hclk_early;
  logic rst_n;
  logic hresetn;

  // ingest stream
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;

  // result stream
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;

  // AHB-Lite
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  // power and test
  logic        pwr_en;
  logic        pwr_good;
  logic        test_mode;
  logic        scan_en;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  // one slave on the bus
  assign hready = hreadyout;

  laredo_ubp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .pwr_en        (pwr_en),
    .pwr_good      (pwr_good),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name;
  string case_name;
  int    seed;
  real   clk_period_ns;
  real   hclk_phase_ns;
  real   min_reset_ns;
  real   watchdog_ns;
  bit    started;

  // bookkeeping
  int      errors;
  longint  clk_cycle;
  realtime last_clk_rise;
  realtime last_hclk_rise;
  bit      checks_on;
  bit [31:0] rng_state;

  `include "ubp_tb_util.svh"
  `include "ubp_tb_ahb.svh"
  `include "ubp_tb_stream.svh"
  `include "ubp_tb_board.svh"
  `include "ubp_tb_checks.svh"
  `include "ubp_tb_flows.svh"
  `include "ubp_tb_tests.svh"

  // Sample every interface a guard time before the rising edge and drive it
  // with nonblocking assignments on the edge, so that the bench never
  // depends on the order in which the simulator wakes processes at an edge.
  task automatic run_clk();
    real half;
    half = clk_period_ns / 2.0;
    forever begin
      clk = 1'b0;
      clk_early = 1'b0;
      #(half - EDGE_GUARD_NS);
      clk_early = 1'b1;
      #(EDGE_GUARD_NS);
      clk = 1'b1;
      #(half);
    end
  endtask

  task automatic run_hclk();
    real half;
    half = HCLK_PERIOD_NS / 2.0;
    #(hclk_phase_ns);
    forever begin
      hclk = 1'b0;
      hclk_early = 1'b0;
      #(half - EDGE_GUARD_NS);
      hclk_early = 1'b1;
      #(EDGE_GUARD_NS);
      hclk = 1'b1;
      #(half);
    end
  endtask

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    last_clk_rise = $realtime;
  end

  always @(posedge hclk) begin
    last_hclk_rise = $realtime;
  end

  // read the settings and start
  initial begin
    clk = 1'b0;
    clk_early = 1'b0;
    hclk = 1'b0;
    hclk_early = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pwr_good = 1'b0;
    errors = 0;
    clk_cycle = 0;
    last_clk_rise = 0;
    last_hclk_rise = 0;
    checks_on = 1'b0;
    started = 1'b0;
    init_bus();
    init_stream();
    init_board();
    init_checks();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 8.51;
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 30;
    end
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = "tests/cases";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'd7);
    void'(rand32());
    hclk_phase_ns = 1.0 + real'(rand32() % 1100) / 100.0;
    min_reset_ns = 16.0 * clk_period_ns;
    if (10.0 * HCLK_PERIOD_NS > min_reset_ns) begin
      min_reset_ns = 10.0 * HCLK_PERIOD_NS;
    end
    watchdog_ns = 3_000_000.0;

    $display("BENCH test=%s seed=%0d clk %0.3f ns, hclk %0.3f ns (phase %0.2f ns), minimum reset %0.2f ns",
             test_name, seed, clk_period_ns, HCLK_PERIOD_NS, hclk_phase_ns, min_reset_ns);

    fork
      run_clk();
      run_hclk();
      run_watchdog();
    join_none

    started = 1'b1;
    run_test(test_name);
    finish_bench();
  end

  // stop a run that hangs
  task automatic run_watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    finish_bench();
  endtask

endmodule
