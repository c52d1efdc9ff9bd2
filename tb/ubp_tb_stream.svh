// Streams and case files

  // case data
  logic [64:0] stream_words [0:MAX_BEATS-1];
  logic [63:0] pos_words [0:511];
  logic [63:0] wgt0_words [0:511];
  logic [63:0] wgt1_words [0:511];
  logic [31:0] reg_words [0:10];
  logic [31:0] meta_words [0:2];
  logic [31:0] expect0_words [0:PASS_BEATS-1];
  logic [31:0] expect1_words [0:PASS_BEATS-1];
  string       loaded_case;
  string       cases_folder;
  int          case_beats;
  int          case_passes;
  int          case_channels;
  int          case_nchan;
  logic [31:0] case_error_bits;
  int          channel_first_beat [0:63];

  // source state
  bit      source_enable;
  bit      source_abort;
  int      source_next;
  int      source_end;
  int      source_gap_pct;
  bit      source_take;
  int      ingest_beats;
  realtime ingest_last_ns;

  // result state
  int      ready_mode;
  int      ready_pct;
  int      plan [$];
  int      result_index;
  int      passes_received;
  int      result_mismatches;
  int      result_beats;
  bit      result_first_seen;
  longint  pass_first_valid_cycle [$];

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  task automatic init_stream();
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    source_enable = 1'b0;
    source_abort = 1'b0;
    source_next = 0;
    source_end = 0;
    source_gap_pct = 0;
    source_take = 1'b0;
    ingest_beats = 0;
    ingest_last_ns = 0;
    ready_mode = READY_ALWAYS;
    ready_pct = 100;
    plan.delete();
    result_index = 0;
    passes_received = 0;
    result_mismatches = 0;
    result_beats = 0;
    result_first_seen = 1'b0;
    loaded_case = "";
    case_beats = 0;
    case_passes = 0;
    case_channels = 0;
    case_nchan = 0;
    case_error_bits = 0;
  endtask

  // read one case folder
  task automatic load_case(input string name);
    string folder;
    folder = {cases_folder, "/", name, "/"};
    $readmemh({folder, "meta.hex"}, meta_words);
    $readmemh({folder, "regs.hex"}, reg_words);
    $readmemh({folder, "pos.hex"}, pos_words);
    $readmemh({folder, "wgt0.hex"}, wgt0_words);
    $readmemh({folder, "wgt1.hex"}, wgt1_words);
    $readmemh({folder, "stream.hex"}, stream_words);
    $readmemh({folder, "expect0.hex"}, expect0_words);
    $readmemh({folder, "expect1.hex"}, expect1_words);
    case_beats = int'(meta_words[0]);
    case_passes = int'(meta_words[1]);
    case_channels = int'(meta_words[2]);
    case_nchan = int'(reg_words[0][9:0]);
    loaded_case = name;
    if (case_beats < 1 || case_beats > MAX_BEATS || case_passes < 1 || case_passes > 2 || case_nchan < 1) begin
      fail($sformatf("case %s: meta.hex or regs.hex unreadable (beats %0d, passes %0d, NCHAN %0d)", name, case_beats, case_passes, case_nchan));
    end
    analyse_stream();
    note($sformatf("case %s: %0d beats, %0d channels, %0d passes of %0d, channel flags %s",
                   name, case_beats, case_channels, case_passes, case_nchan, hex32(case_error_bits)));
  endtask

  // Split the stream into channels by the ingest rules, to find the error
  // bits that it must set and to check the case's own channel count.
  task automatic analyse_stream();
    int channels;
    int beat_in_channel;
    bit dropping;
    channels = 0;
    beat_in_channel = 0;
    dropping = 1'b0;
    case_error_bits = 0;
    for (int beat = 0; beat < case_beats; beat++) begin
      if (dropping) begin
        if (stream_words[beat][64]) begin
          dropping = 1'b0;
        end
        continue;
      end
      if (beat_in_channel == 0 && channels < 64) begin
        channel_first_beat[channels] = beat;
      end
      if (stream_words[beat][64] || beat_in_channel == 511) begin
        if (beat_in_channel < 511) begin
          case_error_bits |= ERR_SHORT_CHAN;
        end else if (!stream_words[beat][64]) begin
          case_error_bits |= ERR_LONG_CHAN;
          dropping = 1'b1;
        end
        channels++;
        beat_in_channel = 0;
      end else begin
        beat_in_channel++;
      end
    end
    if (channels != case_channels || dropping || beat_in_channel != 0) begin
      fail($sformatf("case %s: the stream splits into %0d channels by the ingest rules, meta.hex says %0d",
                     loaded_case, channels, case_channels));
    end
    if (case_channels != case_passes * case_nchan) begin
      fail($sformatf("case %s: %0d channels streamed for %0d passes of %0d", loaded_case, case_channels, case_passes, case_nchan));
    end
  endtask

  function automatic logic [31:0] expected_word(input int kind, input int index);
    case (kind)
      EXPECT_PASS0: return expect0_words[index];
      EXPECT_PASS1: return expect1_words[index];
      default:      return 32'h0;
    endcase
  endfunction

  // send beats first to last - 1
  task automatic source_start(input int first, input int last, input int gap_pct);
    source_next = first;
    source_end = last;
    source_gap_pct = gap_pct;
    source_enable = 1'b1;
  endtask

  task automatic wait_source_done(input int max_cycles, input string what);
    longint start;
    start = clk_cycle;
    while (source_next < source_end) begin
      @(posedge clk);
      if (clk_cycle - start > max_cycles) begin
        fail($sformatf("%s: ingest took %0d of beats %0d to %0d in %0d cycles", what, source_next, source_next, source_end, max_cycles));
        break;
      end
    end
  endtask

  // count the ingest beats taken
  always @(posedge clk_early) begin
    source_take = s_axis_tvalid && s_axis_tready;
    if (source_take) begin
      ingest_beats++;
      ingest_last_ns = $realtime;
    end
  end

  // drive the ingest stream
  always @(posedge clk) begin
    if (started) begin
      if (source_take) begin
        source_next++;
      end
      if (source_abort) begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= '0;
        s_axis_tlast <= 1'b0;
        source_enable <= 1'b0;
        source_next <= source_end;
      end else if (s_axis_tvalid && !source_take) begin
        s_axis_tvalid <= 1'b1;
      end else if (source_enable && source_next < source_end && !(source_gap_pct > 0 && rand_below(100) < source_gap_pct)) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= stream_words[source_next][63:0];
        s_axis_tlast <= stream_words[source_next][64];
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= '0;
        s_axis_tlast <= 1'b0;
      end
    end
  end

  // drive m_axis_tready
  int ready_burst;

  always @(posedge clk) begin
    if (started) begin
      case (ready_mode)
        READY_ALWAYS: m_axis_tready <= 1'b1;
        READY_LOW:    m_axis_tready <= 1'b0;
        default: begin
          if (ready_burst > 0) begin
            ready_burst <= ready_burst - 1;
          end else begin
            m_axis_tready <= rand_below(100) < ready_pct;
            if (rand_below(100) < 5) begin
              ready_burst <= 1 + rand_below(40);
            end
          end
        end
      endcase
    end
  end

  // expect a pass of results
  task automatic expect_pass(input int kind);
    plan.push_back(kind);
  endtask

  // drop the rest of the pass in progress
  task automatic abandon_results(input string why);
    if (plan.size() != 0) begin
      note($sformatf("%s: %0d of the pass's %0d beats were taken, the rest are abandoned", why, result_index, PASS_BEATS));
    end
    plan.delete();
    result_index = 0;
    result_first_seen = 1'b0;
  endtask

  // compare the result beats
  always @(posedge clk_early) begin
    if (checks_on && rst_n) begin
      if (m_axis_tvalid && plan.size() != 0 && result_index == 0 && !result_first_seen) begin
        result_first_seen = 1'b1;
        pass_first_valid_cycle.push_back(clk_cycle);
      end
      if (m_axis_tvalid && m_axis_tready) begin
        result_beats++;
        if (plan.size() == 0) begin
          fail($sformatf("result beat %s with no pass expected", hex32(m_axis_tdata)));
        end else begin
          check_result_beat();
        end
      end
    end
  end

  task automatic check_result_beat();
    logic [31:0] expected;
    bit last;
    expected = expected_word(plan[0], result_index);
    last = (result_index % BRICK_VOXELS) == BRICK_VOXELS - 1;
    if (m_axis_tdata !== expected || m_axis_tlast !== last) begin
      result_mismatches++;
      if (result_mismatches <= 8) begin
        fail($sformatf("result pass %0d brick %0d voxel %0d: tdata %s tlast %b, expected %s tlast %b",
                       passes_received, result_index / BRICK_VOXELS, result_index % BRICK_VOXELS,
                       hex32(m_axis_tdata), m_axis_tlast, hex32(expected), last));
      end else begin
        errors++;
      end
    end
    result_index++;
    if (result_index == PASS_BEATS) begin
      note($sformatf("result pass %0d complete, %0d beats differ from the model so far", passes_received, result_mismatches));
      void'(plan.pop_front());
      passes_received++;
      result_index = 0;
      result_first_seen = 1'b0;
    end
  endtask

  // wait for every planned pass
  task automatic wait_results(input int max_cycles, input string what);
    longint start;
    start = clk_cycle;
    while (plan.size() != 0) begin
      @(posedge clk);
      if (clk_cycle - start > max_cycles) begin
        fail($sformatf("%s: %0d passes still expected after %0d cycles, %0d beats of the current one taken",
                       what, plan.size(), max_cycles, result_index));
        abandon_results("time-out");
        break;
      end
    end
  endtask

  // Poll STATUS while results drain: DRAIN_BUSY and ENGINE_BUSY must be high
  // whenever a pass is part-way out on m_axis, both before and after the read.
  task automatic wait_results_polling(input int max_cycles, input string what);
    logic [31:0] status;
    longint start;
    int taken_before;
    int passes_before;
    start = clk_cycle;
    while (plan.size() != 0) begin
      taken_before = result_index;
      passes_before = passes_received;
      read_status(status);
      if (taken_before > 0 && result_index > taken_before && passes_received == passes_before && plan.size() != 0) begin
        if (!status[ST_DRAIN_BUSY] || !status[ST_ENGINE_BUSY]) begin
          fail($sformatf("%s: STATUS %s while beats %0d to %0d of a pass were taken", what, hex32(status), taken_before, result_index));
        end
      end
      wait_clk(50);
      if (clk_cycle - start > max_cycles) begin
        fail($sformatf("%s: %0d passes still expected after %0d cycles", what, plan.size(), max_cycles));
        abandon_results("time-out");
        break;
      end
    end
  endtask
