// Port checkers

  bit      prev_m_valid;
  bit      prev_m_ready;
  logic [31:0] prev_m_data;
  bit      prev_m_last;
  bit      prev_ahb_valid;
  bit      prev_hreadyout;
  bit      prev_hresp;
  bit      pwr_en_fell;
  bit      pwr_en_prev;
  longint  good_low_sample;
  longint  clk_sample;
  bit      known_checks_on;
  int      port_faults;

  task automatic init_checks();
    prev_m_valid = 1'b0;
    prev_m_ready = 1'b0;
    prev_m_data = '0;
    prev_m_last = 1'b0;
    prev_ahb_valid = 1'b0;
    prev_hreadyout = 1'b1;
    prev_hresp = 1'b0;
    pwr_en_fell = 1'b0;
    pwr_en_prev = 1'b0;
    good_low_sample = -1;
    clk_sample = 0;
    known_checks_on = 1'b0;
    port_faults = 0;
    core_resets = 0;
    fabric_resets = 0;
    finishing = 1'b0;
    ready_burst = 0;
  endtask

  task automatic port_fault(input string text);
    port_faults++;
    if (port_faults <= 10) begin
      fail(text);
    end else begin
      errors++;
    end
  endtask

  // check the clk-side ports
  always @(posedge clk_early) begin
    if (checks_on) begin
      clk_sample++;
      if (!rst_n) begin
        if (s_axis_tready !== 1'b0) port_fault("s_axis_tready is not low while rst_n is low");
        if (m_axis_tvalid !== 1'b0) port_fault("m_axis_tvalid is not low while rst_n is low");
        if (pwr_en !== 1'b0) port_fault("pwr_en is not low while rst_n is low");
        prev_m_valid = 1'b0;
      end else begin
        // hold an offered beat until it is taken
        if (prev_m_valid && !prev_m_ready) begin
          if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== prev_m_data || m_axis_tlast !== prev_m_last) begin
            port_fault($sformatf("m_axis beat %s withdrawn or changed before it was taken (now tvalid %b tdata %s)",
                                 hex32(prev_m_data), m_axis_tvalid, hex32(m_axis_tdata)));
          end
        end
        prev_m_valid = m_axis_tvalid;
        prev_m_ready = m_axis_tready;
        prev_m_data = m_axis_tdata;
        prev_m_last = m_axis_tlast;
      end

      // raise pwr_en only after pwr_good was low
      if (pwr_en_prev && !pwr_en) begin
        pwr_en_fell = 1'b1;
        good_low_sample = -1;
      end
      if (pwr_en_fell && !pwr_good && good_low_sample < 0) begin
        good_low_sample = clk_sample;
      end
      if (!pwr_en_prev && pwr_en === 1'b1 && pwr_en_fell) begin
        if (good_low_sample < 0 || clk_sample - good_low_sample < 2) begin
          port_fault("pwr_en rose again before pwr_good had been seen low since it fell");
        end
        pwr_en_fell = 1'b0;
      end
      pwr_en_prev = pwr_en;

      // find unknown outputs (four-state simulators only)
      if (known_checks_on && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tlast, pwr_en, scan_out})) begin
        port_fault($sformatf("an output of the block is unknown: tready %b tvalid %b tlast %b pwr_en %b",
                             s_axis_tready, m_axis_tvalid, m_axis_tlast, pwr_en));
      end
    end
  end

  // check the hclk-side ports
  always @(posedge hclk_early) begin
    if (checks_on) begin
      if (!hresetn) begin
        if (hreadyout !== 1'b1) port_fault("hreadyout is not high while hresetn is low");
        if (hresp !== 1'b0) port_fault("hresp is not OKAY while hresetn is low");
        if (irq !== 1'b0) port_fault("irq is not low while hresetn is low");
        prev_ahb_valid = 1'b0;
      end else begin
        if (prev_ahb_valid) begin
          if (prev_hresp && !prev_hreadyout && !(hresp && hreadyout)) begin
            port_fault($sformatf("ERROR response without its second cycle (hresp %b hreadyout %b)", hresp, hreadyout));
          end
          if (hresp && hreadyout && !(prev_hresp && !prev_hreadyout)) begin
            port_fault("ERROR response without its first cycle");
          end
        end
        prev_ahb_valid = 1'b1;
        prev_hresp = hresp;
        prev_hreadyout = hreadyout;
      end
      if (known_checks_on && $isunknown({hreadyout, hresp, irq})) begin
        port_fault("an AHB output of the block is unknown");
      end
    end
  end
