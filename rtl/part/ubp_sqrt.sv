// Pipelined integer square root

module ubp_sqrt (
  input  logic        clk,
  input  logic        enable,
  input  logic [39:0] radicand,
  output logic [19:0] root
);

  localparam int Stages = 10;

  logic [Stages-2:0][35:0] bits_q;
  logic [Stages-2:0][20:0] rest_q;
  logic [Stages-1:0][19:0] root_q;

  // One result bit. The rest never exceeds twice the root, so it fits in
  // one bit more than the root, and the top bits of a taken difference
  // are zero.
  function automatic logic [40:0] root_step(
    input logic [20:0] rest,
    input logic [19:0] partial,
    input logic [1:0]  next_bits
  );
    logic [22:0] widened;
    logic [22:0] trial;
    // verilator lint_off UNUSEDSIGNAL
    logic [23:0] difference;
    // verilator lint_on UNUSEDSIGNAL
    logic        keep_trial;
    widened = {rest, next_bits};
    trial = {1'b0, partial, 2'b01};
    difference = {1'b0, widened} - {1'b0, trial};
    keep_trial = !difference[23];
    root_step = {(keep_trial ? difference[20:0] : widened[20:0]), partial[18:0], keep_trial};
  endfunction

  for (genvar s = 0; s < Stages; s++) begin : gen_stage
    localparam int RestBits = 2 * s + 3;
    localparam int RootBits = 2 * s + 2;
    logic [3:0]  head_bits;
    logic [20:0] rest_in;
    logic [19:0] root_in;
    logic [40:0] first;
    logic [19:0] first_root;
    logic [19:0] second_root;

    if (s == 0) begin : gen_head
      assign head_bits = radicand[39:36];
      assign rest_in = '0;
      assign root_in = '0;
    end else begin : gen_body
      assign head_bits = bits_q[s-1][35:32];
      assign rest_in = rest_q[s-1];
      assign root_in = root_q[s-1];
    end

    // resolve two bits a stage
    assign first = root_step(rest_in, root_in, head_bits[3:2]);
    assign first_root = first[19:0];

    always_ff @(posedge clk) begin
      if (enable) begin
        root_q[s] <= second_root & 20'((64'(1) << RootBits) - 1);
      end
    end

    // resolve the last bit without a rest
    if (s == Stages - 1) begin : gen_last
      assign second_root = {first_root[18:0], ({first[40:20], head_bits[1:0]} >= {1'b0, first_root, 2'b01})};
    end else begin : gen_rest
      logic [20:0] second_rest;

      assign {second_rest, second_root} = root_step(first[40:20], first_root, head_bits[1:0]);

      always_ff @(posedge clk) begin
        if (enable) begin
          rest_q[s] <= second_rest & 21'((64'(1) << RestBits) - 1);
        end
      end

      if (s == 0) begin : gen_first_bits
        always_ff @(posedge clk) begin
          if (enable) begin
            bits_q[s] <= radicand[35:0];
          end
        end
      end else begin : gen_next_bits
        always_ff @(posedge clk) begin
          if (enable) begin
            bits_q[s] <= {bits_q[s-1][31:0], 4'd0};
          end
        end
      end
    end
  end

  assign root = root_q[Stages-1];

endmodule
