// Command acceptance

module ubp_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] command,
  input  logic       array_on,
  input  logic       array_off,
  input  logic       pass_busy,
  input  logic       drain_busy,
  input  logic [3:0] part_busy,
  input  logic       bist_busy,
  input  logic       ingest_idle,
  input  logic [1:0] stage_full,
  input  logic [9:0] nchan,
  output logic       start_pass,
  output logic       power_on,
  output logic       power_off,
  output logic       start_bist,
  output logic       refused,
  output logic       engine_busy
);

  logic nchan_valid;
  logic pass_ok;
  logic power_on_ok;
  logic power_off_ok;
  logic bist_ok;
  logic [3:0] accepted;
  logic start_pass_q;
  logic power_on_q;
  logic power_off_q;
  logic start_bist_q;
  logic refused_q;

  assign engine_busy = pass_busy | drain_busy | (|part_busy);

  // check each command against the state
  assign nchan_valid = (nchan != 10'd0) & (nchan <= 10'd512);
  assign pass_ok = array_on & ~pass_busy & ~bist_busy & nchan_valid;
  assign power_on_ok = array_off;
  assign power_off_ok = array_on & ~engine_busy & ~bist_busy;
  assign bist_ok = array_on & ~engine_busy & ~bist_busy & ingest_idle & (stage_full == 2'b00);
  assign accepted = command & {bist_ok, power_off_ok, power_on_ok, pass_ok};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pass_q <= 1'b0;
      power_on_q <= 1'b0;
      power_off_q <= 1'b0;
      start_bist_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      start_pass_q <= accepted[0];
      power_on_q <= accepted[1];
      power_off_q <= accepted[2];
      start_bist_q <= accepted[3];
      refused_q <= command != accepted;
    end
  end

  assign start_pass = start_pass_q;
  assign power_on = power_on_q;
  assign power_off = power_off_q;
  assign start_bist = start_bist_q;
  assign refused = refused_q;

endmodule
