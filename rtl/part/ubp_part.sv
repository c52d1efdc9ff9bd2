// Back-projection partition

module ubp_part #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,
  // The scan chains are inserted and stitched after synthesis, so the
  // RTL reads none of the test ports and ties the chain outputs low.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out,
  input  logic        bc_valid,
  input  logic [1:0]  bc_kind,
  input  logic [8:0]  bc_addr,
  input  logic [63:0] bc_data,
  output logic        bc_ready,
  input  logic        ctl_hold,
  output logic        st_busy,
  output logic        st_done,
  output logic [31:0] vo_tdata,
  output logic        vo_tvalid,
  output logic        vo_tlast,
  input  logic        vo_tready,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_clr,
  output logic [3:0]  bist_fail
);

  localparam logic [1:0] KindPos = 2'd1;

  assign scan_out = 2'b00;

  // register the control inputs
  logic       hold_q;
  logic [1:0] part_id_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      part_id_q <= '0;
    end else begin
      hold_q <= ctl_hold;
      part_id_q <= part_id;
    end
  end

  // queue the broadcast words
  logic        take;
  logic [1:0]  take_kind;
  logic [8:0]  take_addr;
  logic [63:0] take_data;
  logic        queue_busy;
  logic        cfg_allowed;
  logic [1:0]  slot_free;
  logic        setup_idle;
  logic [1:0]  trace_room;

  ubp_bcrx u_bcrx (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_valid    (bc_valid),
    .bc_kind     (bc_kind),
    .bc_addr     (bc_addr),
    .bc_data     (bc_data),
    .bc_ready    (bc_ready),
    .hold        (hold_q),
    .cfg_allowed (cfg_allowed),
    .slot_free   (slot_free),
    .setup_idle  (setup_idle),
    .trace_room  (trace_room),
    .take        (take),
    .take_kind   (take_kind),
    .take_addr   (take_addr),
    .take_data   (take_data),
    .busy        (queue_busy)
  );

  // sequence passes and channels
  logic                   setup_ready;
  logic [1:0]             written;
  logic [1:0]             written_half;
  logic                   walking;
  logic                   weight_release;
  logic                   release_parity;
  logic                   brick_complete;
  logic                   drain_done;
  logic                   load_half;
  logic [15:0]            sound;
  logic [2:0][12:0]       origin;
  logic                   start;
  logic                   start_parity;
  logic                   start_first;
  logic                   start_last;
  logic [1:0][15:0]       weight;

  ubp_chanctl u_chanctl (
    .clk            (clk),
    .rst_n          (rst_n),
    .part_id        (part_id_q),
    .take           (take),
    .take_kind      (take_kind),
    .take_addr      (take_addr[2:0]),
    .take_data      (take_data),
    .queue_busy     (queue_busy),
    .setup_ready    (setup_ready),
    .written        (written),
    .written_half   (written_half),
    .walking        (walking),
    .weight_release (weight_release),
    .release_parity (release_parity),
    .brick_complete (brick_complete),
    .drain_done     (drain_done),
    .cfg_allowed    (cfg_allowed),
    .slot_free      (slot_free),
    .load_half      (load_half),
    .sound          (sound),
    .origin         (origin),
    .start          (start),
    .start_parity   (start_parity),
    .start_first    (start_first),
    .start_last     (start_last),
    .weight         (weight),
    .st_busy        (st_busy),
    .st_done        (st_done)
  );

  // prepare each channel
  logic [2:0][21:0]       offset;
  logic [LANES+1:0][42:0] square;

  ubp_setup #(
    .LANES (LANES)
  ) u_setup (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (take && (take_kind == KindPos)),
    .position (take_data[62:0]),
    .origin   (origin),
    .consume  (start),
    .idle     (setup_idle),
    .ready    (setup_ready),
    .offset   (offset),
    .square   (square)
  );

  // walk the brick
  logic                   advance;
  logic                   walk_valid;
  logic [3:0]             walk_tags;
  logic [LANES-1:0][43:0] distance;

  ubp_walker #(
    .LANES (LANES)
  ) u_walker (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .hold         (hold_q),
    .start        (start),
    .start_parity (start_parity),
    .start_first  (start_first),
    .start_last   (start_last),
    .offset       (offset),
    .square       (square),
    .walking      (walking),
    .out_valid    (walk_valid),
    .out_tags     (walk_tags),
    .distance     (distance)
  );

  // carry the step tags alongside the square root and the scale
  logic       request_valid;
  logic [3:0] request_tags;

  ubp_delay #(
    .WIDTH (5),
    .DEPTH (12)
  ) u_front_tags (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (advance),
    .d      ({walk_tags, walk_valid}),
    .q      ({request_tags, request_valid})
  );

  // compute each lane
  logic [LANES-1:0][8:0]  request_word;
  logic [LANES-1:0]       request_spill;
  logic [LANES-1:0]       request_skip;
  logic [LANES-1:0]       serve;
  logic [1:0][63:0]       trace_rdata;
  logic [LANES-1:0][22:0] term;
  logic                   align_valid;
  logic                   product_valid;
  logic [15:0]            value_weight;
  logic                   step_valid;
  logic                   value_valid;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    ubp_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .advance       (advance),
      .distance      (distance[l]),
      .sound         (sound),
      .word          (request_word[l]),
      .spill         (request_spill[l]),
      .skip          (request_skip[l]),
      .serve         (serve[l]),
      .even_word     (trace_rdata[0]),
      .odd_word      (trace_rdata[1]),
      .align_valid   (align_valid),
      .step_valid    (step_valid),
      .value_valid   (value_valid),
      .product_valid (product_valid),
      .weight        (value_weight),
      .term          (term[l])
    );
  end

  // schedule the trace banks
  logic             window_valid;
  logic [3:0]       window_tags;
  logic [1:0]       trace_men;
  logic [1:0]       trace_wen;
  logic [1:0]       trace_ren;
  logic [1:0][8:0]  trace_addr;
  logic [1:0][63:0] trace_wdata;

  ubp_tbank #(
    .LANES (LANES)
  ) u_tbank (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (take && (take_kind == 2'd0)),
    .push_word     (take_addr),
    .push_data     (take_data),
    .push_half     (load_half),
    .room          (trace_room),
    .written       (written),
    .written_half  (written_half),
    .request_valid (request_valid),
    .request_tags  (request_tags),
    .request_word  (request_word),
    .request_spill (request_spill),
    .request_skip  (request_skip),
    .advance       (advance),
    .serve         (serve),
    .window_valid  (window_valid),
    .window_tags   (window_tags),
    .mem_men       (trace_men),
    .mem_wen       (trace_wen),
    .mem_ren       (trace_ren),
    .mem_addr      (trace_addr),
    .mem_wdata     (trace_wdata)
  );

  // carry the tags on to the add
  logic [3:0] align_tags;
  logic [3:0] step_tags;
  logic [3:0] value_tags;
  logic       product_first;
  logic       product_last;
  logic       add_valid;
  logic       add_first;
  logic       add_last;

  ubp_delay #(
    .WIDTH (5),
    .DEPTH (1)
  ) u_align_tags (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      ({window_tags, window_valid}),
    .q      ({align_tags, align_valid})
  );

  ubp_delay #(
    .WIDTH (5),
    .DEPTH (1)
  ) u_step_tags (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      ({align_tags, align_valid}),
    .q      ({step_tags, step_valid})
  );

  ubp_delay #(
    .WIDTH (5),
    .DEPTH (1)
  ) u_value_tags (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      ({step_tags, step_valid}),
    .q      ({value_tags, value_valid})
  );

  ubp_delay #(
    .WIDTH (3),
    .DEPTH (1)
  ) u_product_tags (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      ({value_tags[3], value_tags[1], value_valid}),
    .q      ({product_last, product_first, product_valid})
  );

  ubp_delay #(
    .WIDTH (3),
    .DEPTH (1)
  ) u_add_tags (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .d      ({product_last, product_first, product_valid}),
    .q      ({add_last, add_first, add_valid})
  );

  // copy the weight of the channel alongside the interpolated value
  always_ff @(posedge clk) begin
    if (step_valid) begin
      value_weight <= weight[step_tags[0]];
    end
  end

  // free the weight slot once the last step of its channel has its copy
  assign weight_release = value_valid && value_tags[2];
  assign release_parity = value_tags[0];

  // accumulate and drain the sums
  logic             drain_read;
  logic [9:0]       drain_pair;
  logic [1:0]       voxel_men;
  logic [1:0]       voxel_wen;
  logic [1:0]       voxel_ren;
  logic [1:0][8:0]  voxel_addr;
  logic [1:0][63:0] voxel_wdata;
  logic [1:0][63:0] voxel_rdata;

  ubp_vacc #(
    .LANES (LANES)
  ) u_vacc (
    .clk            (clk),
    .rst_n          (rst_n),
    .fetch_valid    (value_valid),
    .fetch_first    (value_tags[1]),
    .product_valid  (product_valid),
    .add_valid      (add_valid),
    .add_first      (add_first),
    .add_last       (add_last),
    .term           (term),
    .drain_read     (drain_read),
    .drain_pair     (drain_pair),
    .mem_men        (voxel_men),
    .mem_wen        (voxel_wen),
    .mem_ren        (voxel_ren),
    .mem_addr       (voxel_addr),
    .mem_wdata      (voxel_wdata),
    .rdata          (voxel_rdata),
    .brick_complete (brick_complete)
  );

  ubp_drain u_drain (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (brick_complete),
    .vo_tready (vo_tready),
    .read      (drain_read),
    .pair      (drain_pair),
    .rdata     (voxel_rdata),
    .vo_tdata  (vo_tdata),
    .vo_tvalid (vo_tvalid),
    .vo_tlast  (vo_tlast),
    .done      (drain_done)
  );

  // connect the BIST port
  logic        mem_bist_mode;
  logic        mem_bist_men;
  logic        mem_bist_wen;
  logic        mem_bist_ren;
  logic [8:0]  mem_bist_addr;
  logic [63:0] mem_bist_wdata;

  ubp_bist_collar #(
    .MACROS (4)
  ) u_bist_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_cmp       (bist_cmp),
    .bist_exp       (bist_exp),
    .bist_clr       (bist_clr),
    .mem_bist_mode  (mem_bist_mode),
    .mem_bist_men   (mem_bist_men),
    .mem_bist_wen   (mem_bist_wen),
    .mem_bist_ren   (mem_bist_ren),
    .mem_bist_addr  (mem_bist_addr),
    .mem_bist_wdata (mem_bist_wdata),
    .mem_rdata      ({voxel_rdata[1], voxel_rdata[0], trace_rdata[1], trace_rdata[0]}),
    .fail           (bist_fail)
  );

  // instantiate the macros
  ubp_sram512x64 u_trace0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_mode  (mem_bist_mode),
    .men        (trace_men[0]),
    .wen        (trace_wen[0]),
    .ren        (trace_ren[0]),
    .addr       (trace_addr[0]),
    .wdata      (trace_wdata[0]),
    .wmask      ({64{1'b1}}),
    .bist_men   (mem_bist_men),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_wdata (mem_bist_wdata),
    .rdata_q    (trace_rdata[0])
  );

  ubp_sram512x64 u_trace1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_mode  (mem_bist_mode),
    .men        (trace_men[1]),
    .wen        (trace_wen[1]),
    .ren        (trace_ren[1]),
    .addr       (trace_addr[1]),
    .wdata      (trace_wdata[1]),
    .wmask      ({64{1'b1}}),
    .bist_men   (mem_bist_men),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_wdata (mem_bist_wdata),
    .rdata_q    (trace_rdata[1])
  );

  ubp_sram512x64 u_voxel0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_mode  (mem_bist_mode),
    .men        (voxel_men[0]),
    .wen        (voxel_wen[0]),
    .ren        (voxel_ren[0]),
    .addr       (voxel_addr[0]),
    .wdata      (voxel_wdata[0]),
    .wmask      ({64{1'b1}}),
    .bist_men   (mem_bist_men),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_wdata (mem_bist_wdata),
    .rdata_q    (voxel_rdata[0])
  );

  ubp_sram512x64 u_voxel1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_mode  (mem_bist_mode),
    .men        (voxel_men[1]),
    .wen        (voxel_wen[1]),
    .ren        (voxel_ren[1]),
    .addr       (voxel_addr[1]),
    .wdata      (voxel_wdata[1]),
    .wmask      ({64{1'b1}}),
    .bist_men   (mem_bist_men),
    .bist_wen   (mem_bist_wen),
    .bist_ren   (mem_bist_ren),
    .bist_addr  (mem_bist_addr),
    .bist_wdata (mem_bist_wdata),
    .rdata_q    (voxel_rdata[1])
  );

endmodule
