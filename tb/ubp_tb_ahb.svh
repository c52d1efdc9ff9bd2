// AHB-Lite master and register access

  int          hresetn_falls;
  longint      ahb_done_cycle;
  realtime     ahb_done_ns;
  realtime     ahb_address_ns;
  event        ahb_address_taken;

  localparam int AHB_TIMEOUT_HCLK = 400;
  localparam int EXPECT_ANY   = 0;
  localparam int EXPECT_OKAY  = 1;
  localparam int EXPECT_ERROR = 2;

  task automatic init_bus();
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    hresetn_falls = 0;
    ahb_done_cycle = 0;
    ahb_done_ns = 0;
    ahb_address_ns = 0;
    request_sequence = 1'b0;
    sequence_length = 0;
  endtask

  always @(negedge hresetn) begin
    if (started) begin
      hresetn_falls++;
    end
  end

  function automatic string resp_name(input int resp);
    case (resp)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      default:    return "ABORTED by hresetn";
    endcase
  endfunction

  // The bus process performs every transfer, so that the transfer's timing
  // code exists once. Callers hand it a request and wait for it to finish.
  logic [15:0] request_addr;
  bit          request_write;
  logic [2:0]  request_size;
  logic [31:0] request_wdata;
  int          request_expect;
  bit          request_check;
  logic [31:0] request_data;
  logic [31:0] request_mask;
  string       request_what;
  logic [31:0] reply_rdata;
  int          reply_resp;
  event        bus_request;
  event        bus_done;

  task automatic ahb_transfer(input logic [15:0] addr, input bit write, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output int resp);
    request_addr = addr;
    request_write = write;
    request_size = size;
    request_wdata = wdata;
    request_expect = EXPECT_ANY;
    request_check = 1'b0;
    -> bus_request;
    @(bus_done);
    rdata = reply_rdata;
    resp = reply_resp;
  endtask

  // hand over a transfer and its expected outcome
  task automatic bus_access(input logic [15:0] addr, input bit write, input logic [2:0] size, input logic [31:0] wdata,
                            input int expect_resp, input bit check, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    request_addr = addr;
    request_write = write;
    request_size = size;
    request_wdata = wdata;
    request_expect = expect_resp;
    request_check = check;
    request_data = expected;
    request_mask = mask;
    request_what = what;
    -> bus_request;
    @(bus_done);
  endtask

  // Pipelined sequences put each address phase in the previous data phase.
  logic [15:0] sequence_addr [0:15];
  bit          sequence_write [0:15];
  logic [31:0] sequence_wdata [0:15];
  int          sequence_resp [0:15];
  logic [31:0] sequence_rdata [0:15];
  int          sequence_length;
  bit          request_sequence;

  always begin
    @(bus_request);
    if (request_sequence) begin
      perform_sequence();
    end else begin
      perform_transfer();
      judge_transfer();
    end
    -> bus_done;
  end

  task automatic run_sequence(input int length);
    sequence_length = length;
    request_sequence = 1'b1;
    -> bus_request;
    @(bus_done);
    request_sequence = 1'b0;
  endtask

  task automatic perform_sequence();
    int issued;
    int in_data;
    int waited;
    bit ready;
    bit error;
    logic [31:0] data;
    issued = 0;
    in_data = -1;
    waited = 0;
    for (int index = 0; index < sequence_length; index++) begin
      sequence_resp[index] = RESP_ABORT;
    end
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= sequence_addr[0];
    hwrite <= sequence_write[0];
    hsize <= 3'd2;
    while (in_data != sequence_length) begin
      @(posedge hclk_early);
      ready = hreadyout;
      error = hresp;
      data = hrdata;
      @(posedge hclk);
      if (!hresetn) begin
        hsel <= 1'b0;
        htrans <= 2'b00;
        return;
      end
      if (!ready) begin
        waited++;
        if (waited > AHB_TIMEOUT_HCLK) begin
          fail("AHB pipelined sequence has no response");
          hsel <= 1'b0;
          htrans <= 2'b00;
          return;
        end
        continue;
      end
      waited = 0;
      if (in_data >= 0) begin
        sequence_resp[in_data] = error ? RESP_ERROR : RESP_OKAY;
        sequence_rdata[in_data] = data;
      end
      if (issued < sequence_length) begin
        in_data = issued;
        hwdata <= sequence_write[issued] ? sequence_wdata[issued] : 32'h0;
        issued++;
        if (issued < sequence_length) begin
          hsel <= 1'b1;
          htrans <= 2'b10;
          haddr <= sequence_addr[issued];
          hwrite <= sequence_write[issued];
        end else begin
          hsel <= 1'b0;
          htrans <= 2'b00;
        end
      end else begin
        in_data = sequence_length;
        hwdata <= '0;
      end
    end
    hwdata <= '0;
  endtask

  function automatic void judge_transfer();
    string access;
    access = $sformatf("%s of 0x%04h (%s) with hsize %0d", request_write ? "write" : "read", request_addr,
                       reg_name(request_addr), request_size);
    if (request_write) begin
      access = {access, " and data ", hex32(request_wdata)};
    end
    if (request_expect == EXPECT_OKAY && reply_resp != RESP_OKAY) begin
      fail($sformatf("%s: %s ended %s, expected OKAY", request_what, access, resp_name(reply_resp)));
    end else if (request_expect == EXPECT_ERROR && reply_resp != RESP_ERROR) begin
      fail($sformatf("%s: %s ended %s, expected ERROR", request_what, access, resp_name(reply_resp)));
    end else if (request_check && reply_resp == RESP_OKAY && (reply_rdata & request_mask) !== (request_data & request_mask)) begin
      fail($sformatf("%s: 0x%04h (%s) reads %s, expected %s under mask %s", request_what, request_addr, reg_name(request_addr),
                     hex32(reply_rdata), hex32(request_data), hex32(request_mask)));
    end
  endfunction

  // One transfer, not pipelined with the next. The address phase is driven
  // on the first hclk edge after the request. A transfer that hresetn meets
  // is abandoned, as a master in the same reset would abandon it.
  task automatic perform_transfer();
    logic [15:0] addr;
    bit  write;
    int  falls;
    int  waited;
    bit  ready;
    bit  error;
    logic [31:0] data;

    addr = request_addr;
    write = request_write;
    reply_rdata = '0;
    reply_resp = RESP_ABORT;
    falls = hresetn_falls;

    // drive the address phase
    @(posedge hclk);
    if (!hresetn) begin
      return;
    end
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= addr;
    hwrite <= write;
    hsize <= request_size;
    hwdata <= '0;
    waited = 0;
    do begin
      @(posedge hclk_early);
      ready = hreadyout;
      @(posedge hclk);
      if (hresetn_falls != falls || !hresetn) begin
        hsel <= 1'b0;
        htrans <= 2'b00;
        return;
      end
      waited++;
      if (waited > AHB_TIMEOUT_HCLK) begin
        fail($sformatf("AHB address phase at 0x%04h never accepted", addr));
        hsel <= 1'b0;
        htrans <= 2'b00;
        reply_resp = RESP_ERROR;
        return;
      end
    end while (!ready);
    ahb_address_ns = $realtime;
    -> ahb_address_taken;

    // wait out the data phase
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= write ? request_wdata : 32'h0;
    waited = 0;
    forever begin
      @(posedge hclk_early);
      ready = hreadyout;
      error = hresp;
      data = hrdata;
      @(posedge hclk);
      if (hresetn_falls != falls || !hresetn) begin
        hwdata <= '0;
        return;
      end
      if (ready) begin
        break;
      end
      waited++;
      if (waited > AHB_TIMEOUT_HCLK) begin
        fail($sformatf("AHB %s of 0x%04h has no response after %0d hclk cycles", write ? "write" : "read", addr, waited));
        reply_resp = RESP_ERROR;
        return;
      end
    end
    hwdata <= '0;
    reply_rdata = data;
    reply_resp = error ? RESP_ERROR : RESP_OKAY;
    ahb_done_cycle = clk_cycle;
    ahb_done_ns = $realtime;
  endtask

  // access registers that must answer OKAY
  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    bus_access(addr, 1'b1, 3'd2, data, EXPECT_OKAY, 1'b0, 32'h0, 32'h0, "write");
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    bus_access(addr, 1'b0, 3'd2, 32'h0, EXPECT_OKAY, 1'b0, 32'h0, 32'h0, "read");
    data = reply_rdata;
  endtask

  task automatic check_reg(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    bus_access(addr, 1'b0, 3'd2, 32'h0, EXPECT_OKAY, 1'b1, expected, mask, what);
  endtask

  // expect an ERROR response
  task automatic expect_bus_error(input logic [15:0] addr, input bit write, input logic [2:0] size, input logic [31:0] data, input string what);
    bus_access(addr, write, size, data, EXPECT_ERROR, 1'b0, 32'h0, 32'h0, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(REG_STATUS, status);
  endtask

  // poll STATUS until its masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int max_cycles, input string what);
    logic [31:0] status;
    longint start;
    start = clk_cycle;
    forever begin
      read_status(status);
      if ((status & mask) == value) begin
        break;
      end
      if (clk_cycle - start > max_cycles) begin
        fail($sformatf("%s: STATUS %s after %0d cycles, waiting for %s under mask %s", what, hex32(status), max_cycles, hex32(value), hex32(mask)));
        break;
      end
    end
  endtask

  task automatic command(input logic [31:0] bits);
    write_reg(REG_CTRL, bits);
  endtask

  // issue a command that must be refused
  task automatic expect_refused(input logic [31:0] bits, input string what);
    write_reg(REG_ERROR, ERR_REFUSED);
    command(bits);
    check_reg(REG_ERROR, ERR_REFUSED, ERR_REFUSED, {what, ", REFUSED after the command"});
    write_reg(REG_ERROR, ERR_REFUSED);
    note({what, ": done"});
  endtask

  // issue a command that must be taken
  task automatic expect_accepted(input logic [31:0] bits, input string what);
    command(bits);
    check_reg(REG_ERROR, 32'h0, ERR_REFUSED, {what, ", REFUSED after the command"});
  endtask

  // access both halves of an entry
  task automatic write_word64(input logic [15:0] base, input int entry, input logic [63:0] word);
    write_reg(base + 16'(8 * entry), word[31:0]);
    write_reg(base + 16'(8 * entry + 4), word[63:32]);
  endtask

  task automatic read_word64(input logic [15:0] base, input int entry, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(base + 16'(8 * entry), low);
    read_reg(base + 16'(8 * entry + 4), high);
    word = {high, low};
  endtask

  // Reset values and writable bits of the registers that can be read.
  // CTRL is write-only and left out.
  localparam int REG_COUNT = 19;

  function automatic logic [15:0] reg_addr(input int index);
    case (index)
      0:  return REG_ID;
      1:  return REG_STATUS;
      2:  return REG_IRQ_STATUS;
      3:  return REG_IRQ_ENABLE;
      4:  return REG_ERROR;
      5:  return REG_NCHAN;
      6:  return REG_SOUND;
      7:  return REG_TERM_SHIFT;
      8:  return REG_SETTLE;
      17: return REG_BCAST_CHAN;
      18: return REG_BIST_FAIL;
      default: return REG_ORIGIN + 16'(4 * (index - 9));
    endcase
  endfunction

  function automatic logic [31:0] reg_reset(input logic [15:0] addr);
    case (addr)
      REG_ID:         return ID_VALUE;
      REG_STATUS:     return 32'h0000_0200;
      REG_IRQ_ENABLE: return 32'hF;
      REG_NCHAN:      return 32'd512;
      REG_SOUND:      return 32'h2AAB;
      REG_TERM_SHIFT: return 32'd1;
      REG_SETTLE:     return 32'd256;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_writable(input logic [15:0] addr);
    case (addr)
      REG_IRQ_ENABLE: return 32'h0000_000F;
      REG_NCHAN:      return 32'h0000_03FF;
      REG_SOUND:      return 32'h0000_FFFF;
      REG_TERM_SHIFT: return 32'h0000_000F;
      REG_SETTLE:     return 32'h0000_FFFF;
      16'h0030, 16'h0038, 16'h0040, 16'h0048: return 32'h1FFF_1FFF;
      16'h0034, 16'h003C, 16'h0044, 16'h004C: return 32'h0000_1FFF;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic string reg_name(input logic [15:0] addr);
    case (addr)
      REG_ID:         return "ID";
      REG_CTRL:       return "CTRL";
      REG_STATUS:     return "STATUS";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_ERROR:      return "ERROR";
      REG_NCHAN:      return "NCHAN";
      REG_SOUND:      return "SOUND";
      REG_TERM_SHIFT: return "TERM_SHIFT";
      REG_SETTLE:     return "SETTLE";
      REG_BCAST_CHAN: return "BCAST_CHAN";
      REG_BIST_FAIL:  return "BIST_FAIL";
      default: begin
        if (addr >= MEM_POS && addr < MEM_WGT + 16'h1000) begin
          return $sformatf("%s(%0d) half %0d", addr < MEM_WGT ? "POS" : "WGT", addr[11:3], addr[2]);
        end
        if (addr >= REG_ORIGIN && addr < REG_BCAST_CHAN) begin
          return $sformatf("ORIGIN_%s(%0d)", addr[2] ? "Z" : "XY", (addr - REG_ORIGIN) / 8);
        end
        return $sformatf("0x%04h", addr);
      end
    endcase
  endfunction

  // compare every register with its reset value
  task automatic check_reset_values(input string what);
    for (int index = 0; index < REG_COUNT; index++) begin
      check_reg(reg_addr(index), reg_reset(reg_addr(index)), 32'hFFFF_FFFF, $sformatf("%s, %s", what, reg_name(reg_addr(index))));
    end
  endtask

  // compare irq with the registers behind it
  task automatic check_irq(input string what);
    logic [31:0] status_bits;
    logic [31:0] enable_bits;
    logic [31:0] error_bits;
    bit expected;
    read_reg(REG_IRQ_STATUS, status_bits);
    read_reg(REG_IRQ_ENABLE, enable_bits);
    read_reg(REG_ERROR, error_bits);
    expected = ((status_bits & enable_bits & 32'h7) != 0) || (error_bits != 0 && enable_bits[3]);
    wait_hclk(4);
    @(posedge hclk_early);
    if (irq !== expected) begin
      fail($sformatf("%s: irq is %b with IRQ_STATUS %s, IRQ_ENABLE %s, ERROR %s", what, irq, hex32(status_bits), hex32(enable_bits), hex32(error_bits)));
    end
  endtask
