// Power sequencer for VDD_BP

module ubp_pwrseq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        power_on,
  input  logic        power_off,
  input  logic [15:0] settle,
  input  logic        pwr_good,
  output logic        pwr_en,
  output logic        clamp_enable,
  output logic        array_rst_n,
  output logic        inputs_enable,
  output logic        clock_enable,
  output logic        array_on,
  output logic        array_off,
  output logic        busy,
  output logic        done,
  output logic        fault
);

  typedef enum logic [3:0] {
    OFF,
    WAIT_LOW,
    WAIT_GOOD,
    SETTLE,
    CLOCK,
    RELEASE,
    ON,
    CLAMP,
    HALT,
    ISOLATE
  } state_t;

  state_t      state_q;
  logic        good_seen;
  logic        powered;
  logic        count_end;
  logic [15:0] count_q;
  logic        pwr_en_q;
  logic        clamp_open_q;
  logic        array_rst_n_q;
  logic        inputs_on_q;
  logic        done_q;
  logic        fault_q;

  // synchronize the board's answer
  ubp_sync2 u_good_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pwr_good),
    .q     (good_seen)
  );

  // A fall of pwr_good counts as a fault once the sequencer is past its
  // wait for it and until pwr_en drops.
  assign powered = (state_q != OFF) & (state_q != WAIT_LOW) & (state_q != WAIT_GOOD);
  assign count_end = count_q <= 16'd1;

  // step the sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= OFF;
      count_q <= '0;
      pwr_en_q <= 1'b0;
      clamp_open_q <= 1'b0;
      array_rst_n_q <= 1'b0;
      inputs_on_q <= 1'b0;
      done_q <= 1'b0;
      fault_q <= 1'b0;
    end else if (powered && !good_seen) begin
      state_q <= OFF;
      pwr_en_q <= 1'b0;
      clamp_open_q <= 1'b0;
      array_rst_n_q <= 1'b0;
      inputs_on_q <= 1'b0;
      done_q <= 1'b0;
      fault_q <= 1'b1;
    end else begin
      done_q <= 1'b0;
      fault_q <= 1'b0;
      if (!count_end) begin
        count_q <= count_q - 16'd1;
      end
      case (state_q)
        OFF: begin
          if (power_on) begin
            state_q <= WAIT_LOW;
          end
        end
        WAIT_LOW: begin
          if (!good_seen) begin
            state_q <= WAIT_GOOD;
            pwr_en_q <= 1'b1;
          end
        end
        WAIT_GOOD: begin
          if (good_seen) begin
            state_q <= SETTLE;
            count_q <= settle;
          end
        end
        SETTLE: begin
          if (count_end) begin
            state_q <= CLOCK;
            count_q <= 16'd16;
            inputs_on_q <= 1'b1;
          end
        end
        CLOCK: begin
          if (count_end) begin
            state_q <= RELEASE;
            count_q <= 16'd4;
            array_rst_n_q <= 1'b1;
          end
        end
        RELEASE: begin
          if (count_end) begin
            state_q <= ON;
            clamp_open_q <= 1'b1;
            done_q <= 1'b1;
          end
        end
        ON: begin
          if (power_off) begin
            state_q <= CLAMP;
            count_q <= 16'd2;
            clamp_open_q <= 1'b0;
          end
        end
        CLAMP: begin
          if (count_end) begin
            state_q <= HALT;
            count_q <= 16'd2;
            array_rst_n_q <= 1'b0;
          end
        end
        HALT: begin
          if (count_end) begin
            state_q <= ISOLATE;
            count_q <= 16'd2;
            inputs_on_q <= 1'b0;
          end
        end
        ISOLATE: begin
          if (count_end) begin
            state_q <= OFF;
            pwr_en_q <= 1'b0;
            done_q <= 1'b1;
          end
        end
        default: begin
          state_q <= OFF;
        end
      endcase
    end
  end

  // force every control on in test mode, after its register
  assign pwr_en = pwr_en_q | test_mode;
  assign clamp_enable = clamp_open_q | test_mode;
  assign array_rst_n = array_rst_n_q | test_mode;
  assign inputs_enable = inputs_on_q | test_mode;
  assign clock_enable = inputs_on_q;

  assign array_on = state_q == ON;
  assign array_off = state_q == OFF;
  assign busy = ~array_on & ~array_off;
  assign done = done_q;
  assign fault = fault_q;

  // check that pwr_en never rises without pwr_good seen low before
  property no_stale_power_up;
    @(posedge clk) disable iff (!rst_n)
      $rose(pwr_en_q) |-> !$past(good_seen);
  endproperty

  assert_no_stale_power_up : assert property (no_stale_power_up);

endmodule
