// Sorgue-IBUF testbench package

package sorgue_ibuf_tb_pkg;

  localparam int PORTS = 16;
  localparam int QUEUES = 32;
  localparam int FLIT_BITS = 272;
  localparam int VLS = 4;

  typedef logic [FLIT_BITS-1:0] flit_t;

  // Counters, in register order
  localparam int CNT_NO_CREDIT = 0;
  localparam int CNT_SB_PARITY = 1;
  localparam int CNT_DATA_PARITY = 2;
  localparam int CNT_NOT_READY = 3;
  localparam int CNT_GRANT_DROP = 4;
  localparam int COUNTERS = 5;

  localparam logic [31:0] ID_VALUE = 32'h4942_5546;
  localparam int DEFAULT_POOL = 192;
  localparam int DEFAULT_LIMIT = 48;
  localparam int GRANTS_HELD = 15;
  localparam int STATUS_STOPPED = 5;
  localparam int RESTART_LOW = 4;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Register kinds
  localparam int REG_NONE = 0;
  localparam int REG_ID = 1;
  localparam int REG_CTRL = 2;
  localparam int REG_STATUS = 3;
  localparam int REG_POOL = 4;
  localparam int REG_LIMIT = 5;
  localparam int REG_COUNTER = 6;

  // Write verdicts predicted by the register model
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_SLVERR = 1;
  localparam int EXPECT_ANY = 2;

  // Register addresses
  function automatic logic [11:0] port_base(int p);
    return 12'h400 + 12'(p * 'h40);
  endfunction

  function automatic logic [11:0] ctrl_addr(int p);
    return port_base(p);
  endfunction

  function automatic logic [11:0] status_addr(int p);
    return port_base(p) + 12'h004;
  endfunction

  function automatic logic [11:0] pool_addr(int p);
    return port_base(p) + 12'h008;
  endfunction

  function automatic logic [11:0] limit_addr(int p, int v);
    return port_base(p) + 12'h010 + 12'(4 * v);
  endfunction

  function automatic logic [11:0] counter_addr(int p, int c);
    return port_base(p) + 12'h020 + 12'(4 * c);
  endfunction

  function automatic void decode(input logic [11:0] address, output int kind, output int p, output int index);
    logic [11:0] addr = {address[11:2], 2'b00};
    int offset;
    kind = REG_NONE;
    p = 0;
    index = 0;
    if (addr == 12'h000) begin
      kind = REG_ID;
    end else if (addr >= 12'h400 && addr < 12'h800) begin
      p = int'(addr - 12'h400) / 'h40;
      offset = int'(addr[5:0]);
      if (offset == 'h00) kind = REG_CTRL;
      else if (offset == 'h04) kind = REG_STATUS;
      else if (offset == 'h08) kind = REG_POOL;
      else if (offset >= 'h10 && offset <= 'h1C && offset % 4 == 0) begin
        kind = REG_LIMIT;
        index = (offset - 'h10) / 4;
      end else if (offset >= 'h20 && offset <= 'h30 && offset % 4 == 0) begin
        kind = REG_COUNTER;
        index = (offset - 'h20) / 4;
      end
    end
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strb);
    logic [31:0] result;
    for (int b = 0; b < 4; b++)
      result[8*b +: 8] = strb[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    return result;
  endfunction

  // Flit fields
  function automatic logic [15:0] sideband(int q, logic [255:0] data, bit sop, bit eop);
    logic [15:0] sb;
    sb[4:0] = q[4:0];
    sb[5] = sop;
    sb[6] = eop;
    for (int i = 0; i < 8; i++)
      sb[7+i] = ^data[32*i +: 32];
    sb[15] = ^sb[6:0];
    return sb;
  endfunction

  function automatic int flit_queue(flit_t f);
    return int'(f[260:256]);
  endfunction

  function automatic int flit_vl(flit_t f);
    return int'(f[257:256]);
  endfunction

  // The partner keeps the queue it sent on in data bits 44:40, because a bad sideband no longer shows it
  function automatic int flit_sent_vl(flit_t f);
    return int'(f[41:40]);
  endfunction

  function automatic bit sideband_ok(flit_t f);
    return (^{f[271], f[262:256]}) == 1'b0;
  endfunction

  function automatic bit data_ok(flit_t f);
    for (int i = 0; i < 8; i++)
      if ((^{f[263+i], f[32*i +: 32]}) != 1'b0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int flit_serial(flit_t f);
    return int'(f[31:0]);
  endfunction

  function automatic int popcount4(logic [3:0] m);
    return int'(m[0]) + int'(m[1]) + int'(m[2]) + int'(m[3]);
  endfunction

  // Largest pool that a mask allows: one bank of its pairs stays out of reach
  function automatic int pool_cap(logic [3:0] m);
    return 128 * popcount4(m) - 64;
  endfunction

endpackage
