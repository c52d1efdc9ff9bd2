// Brick drain

module ubp_drain (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            vo_tready,
  output logic            read,
  output logic [9:0]      pair,
  input  logic [1:0][63:0] rdata,
  output logic [31:0]     vo_tdata,
  output logic            vo_tvalid,
  output logic            vo_tlast,
  output logic            done
);

  logic       ready_q;
  logic       active_q;
  logic [9:0] pair_q;
  logic       read_q;
  logic       low_valid_q;
  logic       low_bank_q;
  logic       low_last_q;
  logic       high_valid_q;
  logic       high_bank_q;
  logic       high_last_q;
  logic       fetch_bank_q;
  logic       fetch_last_q;

  // capture the credit at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= vo_tready;
    end
  end

  // read one word every second cycle while credit lasts
  assign read = active_q && ready_q && !read_q;
  assign pair = pair_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      pair_q <= '0;
      read_q <= 1'b0;
    end else begin
      read_q <= read;
      if (start) begin
        active_q <= 1'b1;
        pair_q <= '0;
      end else if (read) begin
        pair_q <= pair_q + 10'd1;
        if (pair_q == 10'd1023) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  // follow each read to its two beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid_q <= 1'b0;
      high_valid_q <= 1'b0;
      low_last_q <= 1'b0;
      high_last_q <= 1'b0;
      fetch_last_q <= 1'b0;
    end else begin
      low_valid_q <= read_q;
      high_valid_q <= low_valid_q;
      fetch_last_q <= read && (pair_q == 10'd1023);
      low_last_q <= fetch_last_q;
      high_last_q <= low_last_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank_q <= pair_q[0];
    low_bank_q <= fetch_bank_q;
    high_bank_q <= low_bank_q;
  end

  // push the beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vo_tvalid <= 1'b0;
      vo_tlast <= 1'b0;
    end else begin
      vo_tvalid <= low_valid_q || high_valid_q;
      vo_tlast <= high_valid_q && high_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (low_valid_q) begin
      vo_tdata <= rdata[low_bank_q][31:0];
    end else if (high_valid_q) begin
      vo_tdata <= rdata[high_bank_q][63:32];
    end
  end

  assign done = high_valid_q && high_last_q;

endmodule
