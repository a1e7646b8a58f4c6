// Sorgue-IBUF top-level testbench

`timescale 1ns/1ps

module sorgue_ibuf_tb;
  import sorgue_ibuf_tb_pkg::*;

  // Run options
  real period_ns = 1.0667;
  string test_name = "workload";
  int seed = 1;
  int watchdog_cycles = 60000;
  int window_cycles = 6000;

  // Clock
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0667;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Design ports
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [15:0] ing_valid = '0;
  logic [PORTS*FLIT_BITS-1:0] ing_flit = '0;
  logic [15:0] ing_ready;
  logic [15:0] crd_valid;
  logic [31:0] crd_vl;
  logic [511:0] qs_nonempty;
  logic [15:0] gnt_valid = '0;
  logic [79:0] gnt_queue = '0;
  logic [15:0] gnt_ready;
  logic [15:0] egr_valid;
  logic [PORTS*FLIT_BITS-1:0] egr_flit;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_phase;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  sorgue_ibuf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_rst_n   (axil_rst_n),
    .ing_valid    (ing_valid),
    .ing_flit     (ing_flit),
    .ing_ready    (ing_ready),
    .crd_valid    (crd_valid),
    .crd_vl       (crd_vl),
    .qs_nonempty  (qs_nonempty),
    .gnt_valid    (gnt_valid),
    .gnt_queue    (gnt_queue),
    .gnt_ready    (gnt_ready),
    .egr_valid    (egr_valid),
    .egr_flit     (egr_flit),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_phase   (axil_phase),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Item types
  typedef struct packed {
    flit_t flit;
    int    cycle;
    bit    force_send;
    bit    measure;
  } send_t;

  typedef struct packed {
    int queue;
    int cycle;
    bit force_grant;
  } grant_t;

  typedef struct packed {
    flit_t      flit;
    logic [3:0] mask;
    int         cycle;
  } held_t;

  typedef struct packed {
    int vl;
    int cycle;
    bit measure;
  } egress_t;

  typedef struct packed {
    int vl;
    int cycle;
  } credit_t;

  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          lead;
    int          not_before;
    int          id;
    int          accepted;
  } write_t;

  typedef struct packed {
    logic [11:0] addr;
    int          not_before;
    int          id;
  } read_t;

  // Cycle count and failures
  int now = 0;
  int errors = 0;
  bit monitors_on = 1'b0;

  // Random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // Register model
  logic       reg_enable  [PORTS];
  logic [3:0] reg_mask    [PORTS];
  logic [9:0] reg_pool    [PORTS];
  logic [9:0] reg_limit   [PORTS][VLS];
  logic       reg_refused [PORTS];
  int         ctrl_inflight [PORTS];
  bit         stopped_known [PORTS];
  int         ctrl_decided [PORTS];

  // Expected counters as a range, because events near a reset may or may not count
  int count_min [PORTS][COUNTERS];
  int count_max [PORTS][COUNTERS];
  int count_loose_until = 0;

  // Core and AXI4-Lite reset state
  logic cur_rst_n = 1'b0;
  logic cur_axil_rst_n = 1'b0;
  logic rst_n_request = 1'b0;
  logic axil_rst_n_request = 1'b0;
  bit core_reset_active = 1'b1;
  int core_assert_cycle = 0;
  int core_release_cycle = 0;
  int clear_at = 7;
  bit axil_reset_active = 1'b1;
  int axil_assert_cycle = 0;
  int axil_low_edges = 0;
  int axil_release_cycle = 0;
  int axil_high_edges = 2;
  int check_from = 1 << 30;

  // Divider monitor
  // The divider stops while both resets are low and stays stopped until rst_n rises, even when axil_rst_n
  // rises first.
  bit divider_held = 1'b1;
  bit axil_joint = 1'b1;
  int held_run = 0;
  int running_run = 0;
  bit phase_previous = 1'b0;
  bit phase_seen = 1'b0;

  // Partner model
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_RATE = 1;
  localparam int TRAFFIC_FULL = 2;
  int traffic_mode [PORTS];
  logic [31:0] traffic_queues [PORTS];
  int rate_num [PORTS];
  int rate_den [PORTS];
  int vl_credit [PORTS][VLS];
  int pool_credit [PORTS];
  send_t sendq [PORTS][$];
  int serial_next = 1;
  bit traffic_rotate [PORTS];
  int rotate_next [PORTS];
  int spent_vl [PORTS][32];
  int low_run [PORTS];
  int restart_count [PORTS];
  int mark_count [PORTS];
  logic [3:0] copied_mask [PORTS];
  int copied_limit [PORTS][VLS];
  int copied_pool [PORTS];
  bit surplus_seen [PORTS];
  int ready_history [PORTS][32];

  // Scheduler model
  localparam int SCHED_OFF = 0;
  localparam int SCHED_STATUS = 1;
  localparam int SCHED_DRAIN = 2;
  int sched_mode [PORTS];
  int sched_cap [PORTS];
  logic [31:0] sched_block [PORTS];
  int sched_rr [PORTS];
  int sched_skip_permille [PORTS];
  grant_t grantq [PORTS][$];

  // Scoreboard
  held_t expq [PORTS][QUEUES][$];
  int pending [PORTS][QUEUES];
  int unresolved [PORTS][QUEUES];
  grant_t grant_wait [PORTS][$];
  int held [PORTS];
  int left_count [PORTS][QUEUES];
  int held_history [PORTS][32];
  int credits_out [PORTS];
  egress_t egress_list [PORTS][$];
  credit_t credit_list [PORTS][$];
  int offer_cycle [int];
  bit measured [int];

  // Delayed status checks
  int readout [PORTS];
  logic [511:0] qs_history [8];
  logic [15:0] gnt_ready_history [8];
  int visible_adds [8][$];
  int occupancy [PORTS][QUEUES];
  int grant_ring [8][PORTS];
  int grant_count [PORTS][QUEUES];

  // Service order monitor
  localparam int SERVICE_WAIT_MAX = QUEUES - 1 + 8;
  int service_wait [PORTS][QUEUES];
  int service_wait_max = 0;

  // Free credits of the block (L[v] less U[v], P less U), which differ from the partner's while it waits to
  // get back the credits of a dropped flit
  int block_vl_free [PORTS][VLS];
  int block_pool_free [PORTS];

  // ing_ready monitor
  int mark_cycle [PORTS][32];
  bit run_restart [PORTS];
  logic [15:0] ready_1 = '0;
  logic [15:0] ready_2 = '0;
  logic [15:0] valid_1 = '0;
  logic [15:0] valid_2 = '0;
  logic [15:0] gnt_ready_1 = '0;
  int ready_grace [PORTS];
  int must_low [PORTS][$];

  // Totals
  int total_offered = 0;
  int total_accepted = 0;
  int total_left = 0;
  int total_credits = 0;
  int total_grants = 0;
  int total_grant_drops = 0;
  int total_reads = 0;
  int total_writes = 0;

  // Figures
  int win_start = -1;
  int win_end = -1;
  int win_delay = 16;
  int win_in [PORTS];
  int win_out [PORTS];
  int vl_out [PORTS][VLS];
  int cut_max = 0;
  int cut_min = 1 << 30;
  int cut_count = 0;
  int credit_max_measured = 0;
  int credit_max_all = 0;

  // Allocator model of one port
  int alloc_free [8];
  int alloc_tail [QUEUES];
  int alloc_count [QUEUES];
  int alloc_bank [int];

  // AXI4-Lite manager
  write_t write_queue [$];
  write_t write_current;
  bit write_active = 1'b0;
  bit write_aw_done = 1'b0;
  bit write_w_done = 1'b0;
  int write_aw_wait = 0;
  int write_w_wait = 0;
  bit write_pipelined = 1'b0;
  bit axi_backpressure = 1'b0;
  bit invert_after_handshake = 1'b0;
  bit b_waiting = 1'b0;
  logic [1:0] b_waiting_resp = '0;
  bit r_waiting = 1'b0;
  logic [31:0] r_waiting_data = '0;
  write_t write_response_queue [$];
  read_t read_queue [$];
  read_t read_current;
  bit read_active = 1'b0;
  read_t read_response_queue [$];
  int axi_next_id = 1;
  bit write_done_flag [int];
  bit write_accepted_flag [int];
  logic [1:0] write_result [int];
  bit read_done_flag [int];
  int read_accepted_at [int];
  logic [31:0] read_data [int];
  logic [1:0] read_result [int];

  // Values driven in the current cycle, applied at the falling edge
  logic [15:0] d_ing_valid = '0;
  logic [PORTS*FLIT_BITS-1:0] d_ing_flit = '0;
  logic [15:0] d_gnt_valid = '0;
  logic [79:0] d_gnt_queue = '0;
  logic d_awvalid = 1'b0;
  logic [11:0] d_awaddr = '0;
  logic d_wvalid = 1'b0;
  logic [31:0] d_wdata = '0;
  logic [3:0] d_wstrb = '0;
  logic d_bready = 1'b1;
  logic d_arvalid = 1'b0;
  logic [11:0] d_araddr = '0;
  logic d_rready = 1'b1;

  // Keep every routine in a class. Verilator then compiles each once, where it would inline module tasks at
  // every call and unroll their loops into tens of megabytes of C++.
  class bench;

    static function void fail(string message);
      errors++;
      if (errors <= 60) $display("BENCH FAIL cycle %0d: %s", now, message);
    endfunction

    static function void note(string message);
      $display("[%0d] %s", now, message);
    endfunction

    static function logic [31:0] rand32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    static function int urange(int low, int high);
      return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    static function logic [3:0] default_mask(int p);
      return p[0] ? 4'hC : 4'h3;
    endfunction

    static function void registers_to_defaults();
      for (int p = 0; p < PORTS; p++) begin
        reg_enable[p] = 1'b0;
        reg_mask[p] = default_mask(p);
        reg_pool[p] = 10'(DEFAULT_POOL);
        for (int v = 0; v < VLS; v++) reg_limit[p][v] = 10'(DEFAULT_LIMIT);
        reg_refused[p] = 1'b0;
      end
    endfunction

    static function logic [31:0] ctrl_value(int p);
      return {24'b0, reg_mask[p], 3'b0, reg_enable[p]};
    endfunction

    // Flit construction
    static function flit_t make_flit(int p, int q);
      logic [255:0] data;
      logic [15:0] sb;
      for (int i = 0; i < 8; i++) data[32*i +: 32] = rand32();
      data[31:0] = 32'(serial_next);
      data[39:32] = 8'(p);
      data[47:40] = 8'(q);
      serial_next++;
      sb = sideband(q, data, rand32() % 2 == 0, rand32() % 2 == 0);
      return {sb, data};
    endfunction

    static function flit_t bad_sideband(flit_t f);
      f[256] = ~f[256];
      return f;
    endfunction

    static function flit_t bad_data(flit_t f, int group);
      f[263 + group] = ~f[263 + group];
      return f;
    endfunction

    // Counter events
    static function void count_event(int p, int c);
      if (core_reset_active || now < count_loose_until) begin
        if (count_max[p][c] < 'hFFFF) count_max[p][c]++;
      end else begin
        if (count_min[p][c] < 'hFFFF) count_min[p][c]++;
        if (count_max[p][c] < 'hFFFF) count_max[p][c]++;
      end
    endfunction

    // Holding state of a port: 0 empty, 1 holds a flit, 2 unsure
    static function int held_state(int p);
      int low = 1 << 30;
      int high = 0;
      for (int i = 0; i < 32; i++) begin
        if (held_history[p][i] < low) low = held_history[p][i];
        if (held_history[p][i] > high) high = held_history[p][i];
      end
      if (held[p] < low) low = held[p];
      if (held[p] > high) high = held[p];
      if (low > 3) return 1;
      if (high == 0) return 0;
      return 2;
    endfunction

    // Whether a port can still receive over the last 16 cycles: 0 no, 1 yes, 2 unsure
    // A marked cycle counts as high, since a port still receives through its marks.
    static function int live_state(int p);
      int high = 0;
      for (int i = 1; i <= 16; i++) high += ready_history[p][(now - i) & 31];
      if (high == 16) return 1;
      if (high == 0) return 0;
      return 2;
    endfunction

    // Bank pairs in which a port holds flits, certainly or possibly
    // Flits stored under one mask fill its pairs of 128 slots, so more of them than the other pairs can take
    // leave some in every pair of the mask. Three are kept in reserve for flits read out but not yet seen.
    static function void pair_state(int p, output logic [3:0] certain, output logic [3:0] possible);
      int by_mask [16];
      certain = '0;
      possible = '0;
      for (int m = 0; m < 16; m++) by_mask[m] = 0;
      for (int q = 0; q < QUEUES; q++)
        foreach (expq[p][q][i]) begin
          possible |= expq[p][q][i].mask;
          by_mask[expq[p][q][i].mask]++;
        end
      for (int m = 1; m < 16; m++)
        if (by_mask[m] > 128 * (popcount4(4'(m)) - 1) + 3) certain |= 4'(m);
    endfunction

    // Whether a port certainly holds a flit offered before a cycle and stored within a mask
    // A flit beyond the pending grants of its queue cannot have been read out.
    static function bit holds_within(int p, logic [3:0] mask, int last_cycle);
      for (int q = 0; q < QUEUES; q++)
        for (int i = granted(p, q); i < expq[p][q].size(); i++)
          if ((expq[p][q][i].mask & ~mask) == 0 && expq[p][q][i].cycle <= last_cycle) return 1'b1;
      return 1'b0;
    endfunction

    // Whether a port is stopped when a write is decided: 0 no, 1 yes, 2 unsure
    // STOPPED holds low for three axil_clk cycles after an accepted CTRL write, and it is known high only from a
    // STATUS read since then.
    static function int stopped_state(int p, int decided);
      if (reg_enable[p] || held_state(p) == 1) return 0;
      if (decided < ctrl_decided[p] + 6) return 0;
      if (stopped_known[p]) return 1;
      return 2;
    endfunction

    // Predicted verdict of a CTRL write, decided in the given cycle
    static function int predict_ctrl(int p, logic [31:0] value, int decided);
      logic enable_new = value[0];
      logic [3:0] mask_new = value[7:4];
      int stopped = stopped_state(p, decided);
      int other = p ^ 1;
      int other_stopped = stopped_state(other, decided);
      logic [3:0] certain;
      logic [3:0] possible;
      int sum;
      int live;
      bit unsure = 1'b0;
      if (mask_new != reg_mask[p]) begin
        if (stopped == 0) return EXPECT_SLVERR;
        if (stopped == 2) unsure = 1'b1;
      end
      if (enable_new && !reg_enable[p]) begin
        for (int v = 0; v < VLS; v++)
          if (reg_limit[p][v] > reg_pool[p]) return EXPECT_SLVERR;
        for (int v = 0; v < VLS; v++) begin
          sum = 0;
          for (int u = 0; u < VLS; u++)
            if (u != v) sum += int'(reg_limit[p][u]);
          if (int'(reg_pool[p]) - sum < 1) return EXPECT_SLVERR;
        end
        if (int'(reg_pool[p]) > pool_cap(mask_new)) return EXPECT_SLVERR;
        if ((mask_new & reg_mask[other]) != 0) begin
          if (other_stopped == 0) return EXPECT_SLVERR;
          if (other_stopped == 2) unsure = 1'b1;
        end
        pair_state(other, certain, possible);
        if ((mask_new & certain) != 0) return EXPECT_SLVERR;
        if (holds_within(other, mask_new, decided - 1)) return EXPECT_SLVERR;
        if ((mask_new & copied_mask[other]) != 0) begin
          live = live_state(other);
          if (live == 1) return EXPECT_SLVERR;
          if (live == 2) unsure = 1'b1;
        end
        if ((mask_new & possible) != 0) unsure = 1'b1;
      end
      return unsure ? EXPECT_ANY : EXPECT_OKAY;
    endfunction

    // Predicted verdict of a POOL or LIMIT write, decided in the given cycle
    static function int predict_limits(int p, int decided);
      int stopped = stopped_state(p, decided);
      if (stopped == 0) return EXPECT_SLVERR;
      if (stopped == 2) return EXPECT_ANY;
      return EXPECT_OKAY;
    endfunction

    static function string resp_name(logic [1:0] resp);
      if (resp == RESP_OKAY) return "OKAY";
      if (resp == RESP_SLVERR) return "SLVERR";
      return $sformatf("%0d", resp);
    endfunction

    static function void check_response(int expected, logic [1:0] resp, string what);
      if (expected == EXPECT_OKAY && resp != RESP_OKAY)
        fail($sformatf("%s: response %s, expected OKAY", what, resp_name(resp)));
      if (expected == EXPECT_SLVERR && resp != RESP_SLVERR)
        fail($sformatf("%s: response %s, expected SLVERR", what, resp_name(resp)));
      if (expected == EXPECT_ANY && resp != RESP_OKAY && resp != RESP_SLVERR)
        fail($sformatf("%s: response %s", what, resp_name(resp)));
    endfunction

    // Apply a completed write to the register model
    static function void write_complete(write_t w, logic [1:0] resp);
      int kind;
      int p;
      int index;
      int expected;
      logic [31:0] merged;
      logic enable_old;
      string what;
      decode(w.addr, kind, p, index);
      what = $sformatf("write 0x%08h to 0x%03h", w.data, w.addr);
      expected = EXPECT_OKAY;
      case (kind)
        REG_CTRL: begin
          merged = strobe_merge(ctrl_value(p), w.data, w.strb);
          expected = predict_ctrl(p, merged, w.accepted + 8);
          check_response(expected, resp, what);
          if (resp == RESP_OKAY) begin
            enable_old = reg_enable[p];
            reg_enable[p] = merged[0];
            reg_mask[p] = merged[7:4];
            reg_refused[p] = 1'b0;
            stopped_known[p] = 1'b0;
            ctrl_decided[p] = w.accepted + 8;
            if (enable_old && !merged[0]) begin
              ready_grace[p] = now + 1;
              must_low[p].push_back(now + 1);
            end
          end else if (resp == RESP_SLVERR) begin
            reg_refused[p] = 1'b1;
          end
          ctrl_inflight[p]--;
        end
        REG_POOL, REG_LIMIT: begin
          merged = strobe_merge(kind == REG_POOL ? 32'(reg_pool[p]) : 32'(reg_limit[p][index]), w.data, w.strb);
          expected = predict_limits(p, w.accepted + 8);
          check_response(expected, resp, what);
          if (resp == RESP_OKAY) begin
            if (kind == REG_POOL) reg_pool[p] = merged[9:0];
            else reg_limit[p][index] = merged[9:0];
            reg_refused[p] = 1'b0;
          end else if (resp == RESP_SLVERR) begin
            reg_refused[p] = 1'b1;
          end
        end
        REG_COUNTER: begin
          check_response(EXPECT_OKAY, resp, what);
          count_min[p][index] = 0;
          count_max[p][index] = 0;
        end
        default: check_response(EXPECT_OKAY, resp, what);
      endcase
    endfunction

    // Expected read data of registers whose value the model knows exactly
    static function bit static_value(logic [11:0] addr, output logic [31:0] value, output logic [31:0] mask);
      int kind;
      int p;
      int index;
      write_t w;
      decode(addr, kind, p, index);
      mask = 32'hFFFF_FFFF;
      value = '0;
      case (kind)
        REG_ID: value = ID_VALUE;
        REG_CTRL: begin
          value = ctrl_value(p);
          mask = 32'hFFFF_FFFF;
        end
        REG_POOL: begin
          value = 32'(reg_pool[p]);
          mask = 32'hFFFF_FFFF;
        end
        REG_LIMIT: begin
          value = 32'(reg_limit[p][index]);
          mask = 32'hFFFF_FFFF;
        end
        REG_NONE: value = '0;
        default: return 1'b0;
      endcase

      // A write to the same register that is still waiting for its response is served first
      for (int i = 0; i < write_response_queue.size(); i++) begin
        w = write_response_queue[i];
        if (w.addr == addr && (kind == REG_CTRL || kind == REG_POOL || kind == REG_LIMIT)) begin
          if (kind == REG_CTRL && predict_ctrl(p, strobe_merge(value, w.data, w.strb), now + 16) != EXPECT_OKAY)
            return 1'b0;
          if (kind != REG_CTRL && predict_limits(p, now + 16) != EXPECT_OKAY) return 1'b0;
          value = strobe_merge(value, w.data, w.strb);
          value = value & (kind == REG_CTRL ? 32'hF1 : 32'h3FF);
        end
      end
      return 1'b1;
    endfunction

    static function void read_complete(read_t r, logic [31:0] data, logic [1:0] resp);
      logic [31:0] value;
      logic [31:0] mask;
      if (resp != RESP_OKAY)
        fail($sformatf("read of 0x%03h: response %s, expected OKAY", r.addr, resp_name(resp)));
      if (static_value(r.addr, value, mask) && ((data ^ value) & mask) != 0)
        fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", r.addr, data, value, mask));
      read_done_flag[r.id] = 1'b1;
      read_data[r.id] = data;
      read_result[r.id] = resp;
    endfunction

    // Clear the scoreboard once a core reset has emptied the buffer
    static function void clear_model();
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          expq[p][q].delete();
          pending[p][q] = 0;
          unresolved[p][q] = 0;
          occupancy[p][q] = 0;
          grant_count[p][q] = 0;
        end
        grant_wait[p].delete();
        held[p] = 0;
        credits_out[p] = 0;
        egress_list[p].delete();
        credit_list[p].delete();
        for (int v = 0; v < VLS; v++) begin
          vl_credit[p][v] = 0;
          block_vl_free[p][v] = 0;
        end
        pool_credit[p] = 0;
        block_pool_free[p] = 0;
        for (int c = 0; c < COUNTERS; c++) begin
          count_min[p][c] = 0;
          count_max[p][c] = 0;
        end
      end
      for (int i = 0; i < 8; i++) begin
        visible_adds[i].delete();
        for (int p = 0; p < PORTS; p++) grant_ring[i][p] = 0;
      end
    endfunction

    // Reset and divider monitor
    static function void monitor_resets(int m);
      if (!cur_rst_n && !cur_axil_rst_n) begin
        divider_held = 1'b1;
        axil_joint = 1'b1;
      end else if (cur_rst_n) begin
        divider_held = 1'b0;
      end
      if (divider_held) begin
        held_run++;
        running_run = 0;
        phase_seen = 1'b0;
      end else begin
        held_run = 0;
        running_run++;
      end
      if (monitors_on) begin
        if (axil_phase && phase_previous)
          fail("axil_phase high in two cycles in a row");
        if (held_run >= 5 && axil_phase)
          fail(cur_axil_rst_n ? "axil_phase high while rst_n is still low after a joint reset"
                              : "axil_phase high while both resets are low");
        if (held_run >= 5 && (axil_awready || axil_wready || axil_arready))
          fail(cur_axil_rst_n ? "AXI4-Lite ready high while rst_n is still low after a joint reset"
                              : "AXI4-Lite ready high while both resets are low");
        if (running_run >= 5 && axil_phase == phase_previous)
          fail("axil_phase stopped alternating while a reset was high");
        if (running_run == 4 && !phase_seen && !axil_phase)
          fail("axil_clk did not start within four edges of rst_n rising after a joint reset");
        if (scan_out != '0)
          fail($sformatf("scan_out 0x%09h in functional operation", scan_out));
        if (core_reset_active && m >= core_assert_cycle + 4 && ing_ready != '0)
          fail($sformatf("ing_ready 0x%04h during core reset", ing_ready));
        if (core_reset_active && m >= core_assert_cycle + 5 && gnt_ready != '0)
          fail($sformatf("gnt_ready 0x%04h during core reset", gnt_ready));
        if (core_reset_active && m >= core_assert_cycle + 6 && (egr_valid != '0 || crd_valid != '0))
          fail($sformatf("egr_valid 0x%04h, crd_valid 0x%04h during core reset", egr_valid, crd_valid));
        if (axil_reset_active && axil_low_edges >= 3 && (axil_awready || axil_wready || axil_arready))
          fail("AXI4-Lite ready high during its reset");
      end
      if (running_run > 0 && axil_phase) phase_seen = 1'b1;
      phase_previous = axil_phase;
    endfunction

    // Egress and credit monitor
    static function void monitor_egress(int m);
      flit_t f;
      held_t head;
      int q;
      int found;
      int word;
      for (int p = 0; p < PORTS; p++) begin
        readout[p] = -1;
        if (!egr_valid[p]) continue;
        f = egr_flit[FLIT_BITS*p +: FLIT_BITS];
        q = flit_queue(f);
        readout[p] = q;
        if (expq[p][q].size() == 0) begin
          fail($sformatf("port %0d queue %0d: flit serial %0d left, none expected", p, q, flit_serial(f)));
          continue;
        end
        head = expq[p][q][0];
        if (head.flit != f) begin
          found = -1;
          foreach (expq[p][q][i])
            if (expq[p][q][i].flit == f) found = i;
          if (found > 0)
            fail($sformatf("port %0d queue %0d: serial %0d left ahead of serial %0d", p, q,
                           flit_serial(f), flit_serial(head.flit)));
          else begin
            word = 0;
            while (word < 8 && head.flit[32*word +: 32] == f[32*word +: 32]) word++;
            if (word < 8)
              fail($sformatf("port %0d queue %0d: flit differs from serial %0d in data word %0d (0x%08h, expected 0x%08h)",
                             p, q, flit_serial(head.flit), word, f[32*word +: 32], head.flit[32*word +: 32]));
            else
              fail($sformatf("port %0d queue %0d: flit differs from serial %0d in its sideband (0x%04h, expected 0x%04h)",
                             p, q, flit_serial(head.flit), f[271:256], head.flit[271:256]));
          end
        end
        void'(expq[p][q].pop_front());
        held[p]--;
        left_count[p][q]++;
        total_left++;
        if (pending[p][q] <= 0)
          fail($sformatf("port %0d queue %0d: serial %0d left without a pending grant", p, q, flit_serial(f)));
        else
          pending[p][q]--;
        egress_list[p].push_back('{vl: flit_vl(f), cycle: m, measure: measured.exists(flit_serial(f))});
        vl_out[p][flit_vl(f)]++;
        if (win_start >= 0 && m >= win_start + win_delay && m < win_end + win_delay) win_out[p]++;
        if (measured.exists(flit_serial(f))) begin
          int latency = m - offer_cycle[flit_serial(f)];
          if (latency > cut_max) cut_max = latency;
          if (latency < cut_min) cut_min = latency;
          cut_count++;
          if (latency > 9)
            fail($sformatf("port %0d: cut-through %0d cycles, limit 9", p, latency));
        end
      end
    endfunction

    static function void monitor_credits(int m);
      egress_t e;
      credit_t c;
      int latency;
      for (int p = 0; p < PORTS; p++) begin
        if (crd_valid[p]) begin
          credit_list[p].push_back('{vl: int'(crd_vl[2*p +: 2]), cycle: m});
          credits_out[p]--;
          total_credits++;
          vl_credit[p][crd_vl[2*p +: 2]]++;
          pool_credit[p]++;
          block_vl_free[p][crd_vl[2*p +: 2]]++;
          block_pool_free[p]++;

          // Check that the partner never holds more credits than it loaded at the rise
          if (ing_ready[p] && !surplus_seen[p] && (pool_credit[p] > copied_pool[p]
              || vl_credit[p][crd_vl[2*p +: 2]] > copied_limit[p][crd_vl[2*p +: 2]])) begin
            surplus_seen[p] = 1'b1;
            fail($sformatf("port %0d: partner holds %0d VL %0d credits and %0d pool credits, L is %0d and P is %0d",
                           p, vl_credit[p][crd_vl[2*p +: 2]], crd_vl[2*p +: 2], pool_credit[p],
                           copied_limit[p][crd_vl[2*p +: 2]], copied_pool[p]));
          end
        end
        while (egress_list[p].size() > 0 && credit_list[p].size() > 0) begin
          e = egress_list[p].pop_front();
          c = credit_list[p].pop_front();
          latency = c.cycle - (e.cycle - 3);
          if (e.vl != c.vl)
            fail($sformatf("port %0d: credit for VL %0d, flit of VL %0d left at %0d", p, c.vl, e.vl, e.cycle));
          if (latency < 0 || latency > 4)
            fail($sformatf("port %0d: credit %0d cycles after its slot was freed (limit 4)", p, latency));
          if (latency > credit_max_all) credit_max_all = latency;
          if (e.measure && latency > credit_max_measured) credit_max_measured = latency;
        end
        if (core_reset_active) continue;
        if (egress_list[p].size() > 0 && egress_list[p][0].cycle + 1 <= m) begin
          fail($sformatf("port %0d: no credit for the flit that left at %0d", p, egress_list[p][0].cycle));
          void'(egress_list[p].pop_front());
        end
        if (credit_list[p].size() > 0 && credit_list[p][0].cycle + 3 <= m) begin
          fail($sformatf("port %0d: credit at %0d with no flit leaving", p, credit_list[p][0].cycle));
          void'(credit_list[p].pop_front());
        end
      end
    endfunction

    // Read-outs of other queues while a queue is surely eligible
    // Round robin serves every other queue at most once between two read-outs of a queue that stays eligible.
    // A queue counts as eligible only with a head offered 12 cycles ago and a grant counted 4 cycles after it
    // was sent. The margin of eight covers grants and flits still in the pipeline and a read-out in flight.
    static function void monitor_service(int m);
      bit sure;
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < QUEUES; q++) begin
          sure = expq[p][q].size() > 0 && expq[p][q][0].cycle <= m - 12 && pending[p][q] > 0;
          if (!sure || readout[p] == q || core_reset_active) begin
            service_wait[p][q] = 0;
            continue;
          end
          if (readout[p] < 0) continue;
          service_wait[p][q]++;
          if (service_wait[p][q] > service_wait_max) service_wait_max = service_wait[p][q];
          if (service_wait[p][q] == SERVICE_WAIT_MAX + 1)
            fail($sformatf("port %0d queue %0d eligible while %0d flits of other queues left, round robin allows %0d",
                           p, q, service_wait[p][q], QUEUES - 1));
        end
    endfunction

    // Queue status and gnt_ready, checked three cycles late once every read-out is known
    static function void monitor_status(int m);
      int cm = m - 3;
      int index;
      int count_before;
      int count_after;
      int after_max;
      bit checking = monitors_on && cm >= check_from && !core_reset_active;
      logic [511:0] status;
      qs_history[m & 7] = qs_nonempty;
      gnt_ready_history[m & 7] = gnt_ready;

      // Flits that become visible in cycle cm
      while (visible_adds[cm & 7].size() > 0) begin
        index = visible_adds[cm & 7].pop_front();
        occupancy[index / 32][index % 32]++;
      end
      status = qs_history[cm & 7];
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < QUEUES; q++) begin
          count_before = occupancy[p][q];
          count_after = count_before - (readout[p] == q ? 1 : 0);
          occupancy[p][q] = count_after;
          if (!checking) continue;
          if (count_before <= 0 && status[32*p + q])
            fail($sformatf("qs_nonempty port %0d queue %0d high in cycle %0d with the queue empty", p, q, cm));
          if (count_after > 0 && !status[32*p + q])
            fail($sformatf("qs_nonempty port %0d queue %0d low in cycle %0d with %0d flits", p, q, cm, count_after));
        end

      // Grants of cycle cm-1 sit in the input stage in cycle cm
      for (int p = 0; p < PORTS; p++) begin
        if (grant_ring[(cm - 1) & 7][p] != 0) grant_count[p][grant_ring[(cm - 1) & 7][p] - 1]++;
        grant_ring[(cm - 1) & 7][p] = 0;
        after_max = 0;
        for (int q = 0; q < QUEUES; q++) begin
          if (readout[p] == q) grant_count[p][q]--;
          if (grant_count[p][q] > after_max) after_max = grant_count[p][q];
        end
        if (after_max > GRANTS_HELD)
          fail($sformatf("port %0d holds %0d pending grants in one queue, limit %0d", p, after_max, GRANTS_HELD));
        if (checking && !gnt_ready_history[cm & 7][p])
          fail($sformatf("gnt_ready port %0d low in cycle %0d outside a core reset", p, cm));
      end
    endfunction

    // Whether a disable or a reset may hold ing_ready of a port low
    static function bit restart_cause(int p);
      return !reg_enable[p] || ctrl_inflight[p] > 0 || core_reset_active || axil_reset_active;
    endfunction

    // ing_ready rises and falls
    // A low cycle marks the flit with bad sideband parity offered two cycles before it, and any other low cycle
    // belongs to a restart. The partner tells them apart by the length of the low run: after one to three low
    // cycles it gets back the credits of the flits it offered two cycles before each of them, and after four or
    // more it loads L[v] and P.
    static function void monitor_ready(int m);
      bit mark;
      int length;
      int sent;
      for (int p = 0; p < PORTS; p++) begin
        mark = mark_cycle[p][m & 31] == m;
        held_history[p][m & 31] = held[p];
        ready_history[p][m & 31] = int'(ing_ready[p] || mark);

        // Check that a low cycle other than a mark has a disable or a reset behind it
        if (!ing_ready[p] && !mark && !run_restart[p]) begin
          run_restart[p] = 1'b1;
          if (monitors_on && !restart_cause(p))
            fail($sformatf("ing_ready port %0d low in cycle %0d with no mark, disable or reset behind it%s", p, m,
                           low_run[p] > 0 ? $sformatf(", after %0d marked cycles", low_run[p]) : ""));
        end

        if (ing_ready[p] && !ready_1[p]) begin
          length = low_run[p];
          if (monitors_on) begin
            if (!reg_enable[p] && ctrl_inflight[p] == 0)
              fail($sformatf("ing_ready port %0d rose on a disabled port", p));
            if (run_restart[p] && length < RESTART_LOW)
              fail($sformatf("ing_ready port %0d rose after %0d low cycles of a restart, at least %0d required", p,
                             length, RESTART_LOW));
          end

          if (length >= RESTART_LOW) begin
            if (monitors_on) begin
              // An offer while the logic behind the port is still in a core reset is free to be lost
              if (valid_2[p] && m - 2 >= core_release_cycle + 3)
                fail($sformatf("ing_ready port %0d rose with a flit offered in cycle %0d", p, m - 2));
              if (core_reset_active || m < core_release_cycle + 3)
                fail($sformatf("ing_ready port %0d rose during core reset", p));
              else if (m < core_release_cycle + 3 + RESTART_LOW)
                fail($sformatf("ing_ready port %0d rose in cycle %0d, fewer than %0d low cycles after the core reset left its logic in cycle %0d",
                               p, m, RESTART_LOW, core_release_cycle + 3));
              if (credits_out[p] != 0)
                fail($sformatf("ing_ready port %0d rose with %0d credits not returned", p, credits_out[p]));
            end

            // Load the credits and copy the registers, as the partner and the block do at a restart
            restart_count[p]++;
            copied_mask[p] = reg_mask[p];
            for (int v = 0; v < VLS; v++) begin
              vl_credit[p][v] = int'(reg_limit[p][v]);
              copied_limit[p][v] = int'(reg_limit[p][v]);
              block_vl_free[p][v] = int'(reg_limit[p][v]);
            end
            pool_credit[p] = int'(reg_pool[p]);
            copied_pool[p] = int'(reg_pool[p]);
            block_pool_free[p] = int'(reg_pool[p]);
          end else begin
            // Get back the credits of the marked flits and keep every other count
            for (int c = m - length; c < m; c++) begin
              sent = spent_vl[p][(c - 2) & 31];
              if (sent >= 0) begin
                vl_credit[p][sent]++;
                pool_credit[p]++;
              end
            end
            mark_count[p]++;

            // Compare the counts, less a bad flit offered in the cycle before the rise, whose mark is still to come
            sent = mark_cycle[p][(m + 1) & 31] == m + 1 ? spent_vl[p][(m - 1) & 31] : -1;
            if (monitors_on && !run_restart[p]) begin
              for (int v = 0; v < VLS; v++)
                if (vl_credit[p][v] + (sent == v ? 1 : 0) != block_vl_free[p][v])
                  fail($sformatf("port %0d: after %0d marked cycles the partner holds %0d VL %0d credits, the block has %0d free",
                                 p, length, vl_credit[p][v], v, block_vl_free[p][v]));
              if (pool_credit[p] + (sent >= 0 ? 1 : 0) != block_pool_free[p])
                fail($sformatf("port %0d: after %0d marked cycles the partner holds %0d pool credits, the block has %0d free",
                               p, length, pool_credit[p], block_pool_free[p]));
            end
          end
        end
        if (ing_ready[p]) begin
          low_run[p] = 0;
          run_restart[p] = 1'b0;
        end else begin
          low_run[p]++;
        end

        if (!monitors_on) continue;
        if (ing_ready[p] && !reg_enable[p] && ctrl_inflight[p] == 0 && m >= ready_grace[p])
          fail($sformatf("ing_ready port %0d high on a disabled port", p));
        for (int i = must_low[p].size() - 1; i >= 0; i--)
          if (must_low[p][i] <= m) begin
            if (must_low[p][i] == m && ing_ready[p])
              fail($sformatf("ing_ready port %0d still high in cycle %0d", p, m));
            must_low[p].delete(i);
          end
      end
    endfunction

    // AXI4-Lite manager, stepped at each rising edge of axil_clk
    static function void axi_edge(bit divider_running);
      int kind;
      int p;
      int index;
      int lead;
      write_t w;
      read_t r;

      // Resets change only at an axil_clk edge, or at any edge while the divider is stopped
      if (axil_rst_n_request != cur_axil_rst_n) apply_axil_reset();
      if (!divider_running) return;
      if (!cur_axil_rst_n) axil_low_edges++;

      // Check that the register logic stays in reset up to the second axil_clk edge after the rise
      // A reset of one edge reaches the logic only at the second edge after it rises, so the first edge is judged
      // only after longer resets. The AXI4 reset rule keeps every valid low at that edge. After a joint reset the
      // edges count from the divider's restart at the rise of rst_n, and both are judged.
      if (cur_axil_rst_n && now > axil_release_cycle && axil_high_edges < 2) begin
        axil_high_edges++;
        if ((axil_awready || axil_wready || axil_arready) && (axil_high_edges > 1 || axil_low_edges > 1 || axil_joint))
          fail($sformatf("AXI4-Lite ready high at axil_clk edge %0d after axil_rst_n rose", axil_high_edges));
      end

      // Check that a response waits, unchanged, for its ready
      if (!axil_reset_active) begin
        if (b_waiting && (!axil_bvalid || axil_bresp != b_waiting_resp))
          fail("bvalid or bresp changed before bready");
        if (r_waiting && (!axil_rvalid || axil_rdata != r_waiting_data))
          fail("rvalid or rdata changed before rready");
        b_waiting = axil_bvalid && !d_bready;
        b_waiting_resp = axil_bresp;
        r_waiting = axil_rvalid && !d_rready;
        r_waiting_data = axil_rdata;
      end else begin
        b_waiting = 1'b0;
        r_waiting = 1'b0;
      end

      // Handshakes of the cycle that ended
      // Invert a channel's payload after its handshake when asked, since the block must not read it again
      if (d_awvalid && axil_awready) begin
        d_awvalid = 1'b0;
        write_aw_done = 1'b1;
        if (invert_after_handshake) d_awaddr = ~d_awaddr;
      end
      if (d_wvalid && axil_wready) begin
        d_wvalid = 1'b0;
        write_w_done = 1'b1;
        if (invert_after_handshake) begin
          d_wdata = ~d_wdata;
          d_wstrb = ~d_wstrb;
        end
      end
      if (write_active && write_aw_done && write_w_done) begin
        write_current.accepted = now;
        write_response_queue.push_back(write_current);
        write_accepted_flag[write_current.id] = 1'b1;
        write_active = 1'b0;
      end
      if (axil_bvalid && d_bready && !axil_reset_active) begin
        if (write_response_queue.size() == 0) fail("bvalid with no write outstanding");
        else begin
          w = write_response_queue.pop_front();
          write_complete(w, axil_bresp);
          total_writes++;
          write_result[w.id] = axil_bresp;
          write_done_flag[w.id] = 1'b1;
        end
      end
      if (d_arvalid && axil_arready) begin
        d_arvalid = 1'b0;
        read_accepted_at[read_current.id] = now;
        if (invert_after_handshake) d_araddr = ~d_araddr;
        read_response_queue.push_back(read_current);
        read_active = 1'b0;
      end
      if (axil_rvalid && d_rready && !axil_reset_active) begin
        if (read_response_queue.size() == 0) fail("rvalid with no read outstanding");
        else begin
          r = read_response_queue.pop_front();
          read_complete(r, axil_rdata, axil_rresp);
          total_reads++;
        end
      end

      // Start the next write
      if (!write_active && write_queue.size() > 0 && write_queue[0].not_before <= now && cur_axil_rst_n
          && (write_pipelined || write_response_queue.size() == 0)) begin
        write_current = write_queue.pop_front();
        write_active = 1'b1;
        write_aw_done = 1'b0;
        write_w_done = 1'b0;
        lead = write_current.lead;
        write_aw_wait = lead > 0 ? lead : 0;
        write_w_wait = lead < 0 ? -lead : 0;
        decode(write_current.addr, kind, p, index);
        if (kind == REG_CTRL) ctrl_inflight[p]++;
      end
      if (write_active && !write_aw_done && !d_awvalid) begin
        if (write_aw_wait == 0) begin
          d_awvalid = 1'b1;
          d_awaddr = write_current.addr;
        end else write_aw_wait--;
      end
      if (write_active && !write_w_done && !d_wvalid) begin
        if (write_w_wait == 0) begin
          d_wvalid = 1'b1;
          d_wdata = write_current.data;
          d_wstrb = write_current.strb;
        end else write_w_wait--;
      end

      // Hold off responses at random when asked
      d_bready = !axi_backpressure || rand32() % 3 != 0;
      d_rready = !axi_backpressure || rand32() % 3 != 0;

      // Start the next read
      if (!read_active && read_queue.size() > 0 && read_queue[0].not_before <= now && cur_axil_rst_n
          && read_response_queue.size() == 0) begin
        read_current = read_queue.pop_front();
        read_active = 1'b1;
        d_arvalid = 1'b1;
        d_araddr = read_current.addr;
      end
    endfunction

    static function void apply_axil_reset();
      cur_axil_rst_n = axil_rst_n_request;
      if (!cur_axil_rst_n) begin
        axil_reset_active = 1'b1;
        axil_joint = 1'b0;
        axil_assert_cycle = now;
        axil_low_edges = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (reg_enable[p]) begin
            ready_grace[p] = now + 10;
            must_low[p].push_back(now + 10);
          end
        end
        registers_to_defaults();
        for (int p = 0; p < PORTS; p++) stopped_known[p] = 1'b0;
        if (write_active || read_active || write_response_queue.size() > 0 || read_response_queue.size() > 0)
          fail("AXI4-Lite reset asserted with a transfer in flight");
      end else begin
        axil_reset_active = 1'b0;
        axil_release_cycle = now;
        axil_high_edges = 0;
      end
    endfunction

    static function void apply_core_reset();
      cur_rst_n = rst_n_request;
      if (!cur_rst_n) begin
        core_reset_active = 1'b1;
        core_assert_cycle = now;
        clear_at = now + 6;
        check_from = 1 << 30;
      end else begin
        core_reset_active = 1'b0;
        core_release_cycle = now;
        check_from = now + 10;
        count_loose_until = now + 4;
      end
    endfunction

    // Partner: one offer a cycle
    static function bit has_credit(int p, int v);
      return vl_credit[p][v] > 0 && pool_credit[p] > 0;
    endfunction

    static function int pick_queue(int p);
      int q;
      int start;

      // Take the queues in turn when asked, so that every VL gets an even share
      if (traffic_rotate[p]) begin
        for (int i = 0; i < QUEUES; i++) begin
          q = (rotate_next[p] + i) % QUEUES;
          if (traffic_queues[p][q] && vl_credit[p][q % 4] > 0) begin
            rotate_next[p] = (q + 1) % QUEUES;
            return q;
          end
        end
        return -1;
      end

      for (int tries = 0; tries < 6; tries++) begin
        q = int'(rand32() % 32);
        if (traffic_queues[p][q] && vl_credit[p][q % 4] > 0) return q;
      end
      start = int'(rand32() % 32);
      for (int i = 0; i < QUEUES; i++) begin
        q = (start + i) % QUEUES;
        if (traffic_queues[p][q] && vl_credit[p][q % 4] > 0) return q;
      end
      return -1;
    endfunction

    static function void offer(int p, flit_t f, bit measure);
      int q = flit_queue(f);
      int v = flit_vl(f);
      int sent = flit_sent_vl(f);
      logic [3:0] mask;
      d_ing_valid[p] = 1'b1;
      d_ing_flit[FLIT_BITS*p +: FLIT_BITS] = f;
      total_offered++;
      if (!ready_1[p]) begin
        count_event(p, CNT_NOT_READY);
        return;
      end

      // Spend the partner's credits on every flit it sends while it holds them
      // A corrupted flit still costs the partner the credits of the VL it was sent on, and they come back after
      // the mark. A flit forced out without credit spends none.
      if (has_credit(p, sent)) begin
        vl_credit[p][sent]--;
        pool_credit[p]--;
        spent_vl[p][now & 31] = sent;
      end

      // Judge the flit as the block does, against its own counts
      if (!sideband_ok(f)) begin
        count_event(p, CNT_SB_PARITY);
        must_low[p].push_back(now + 2);
        mark_cycle[p][(now + 2) & 31] = now + 2;
        return;
      end
      if (block_vl_free[p][v] <= 0 || block_pool_free[p] <= 0) begin
        count_event(p, CNT_NO_CREDIT);
        return;
      end
      block_vl_free[p][v]--;
      block_pool_free[p]--;
      total_accepted++;
      if (!data_ok(f)) count_event(p, CNT_DATA_PARITY);
      mask = copied_mask[p];
      expq[p][q].push_back('{flit: f, mask: mask, cycle: now});
      held[p]++;
      credits_out[p]++;
      visible_adds[(now + 3) & 7].push_back(32 * p + q);
      if (measure) begin
        measured[flit_serial(f)] = 1'b1;
        offer_cycle[flit_serial(f)] = now;
      end
      if (win_start >= 0 && now >= win_start && now < win_end) win_in[p]++;
    endfunction

    static function void drive_traffic(int p);
      send_t item;
      int q;
      bit slot;
      if (sendq[p].size() > 0 && (sendq[p][0].cycle == 0 || sendq[p][0].cycle <= now)) begin
        item = sendq[p][0];
        if (item.cycle != 0 && item.cycle < now) begin
          fail($sformatf("port %0d: flit for cycle %0d came too late", p, item.cycle));
          void'(sendq[p].pop_front());
        end else if (item.force_send || (ready_1[p] && has_credit(p, flit_sent_vl(item.flit)))) begin
          void'(sendq[p].pop_front());
          offer(p, item.flit, item.measure);
        end else if (item.cycle != 0) begin
          fail($sformatf("port %0d: flit for cycle %0d found no ing_ready or credit", p, item.cycle));
          void'(sendq[p].pop_front());
        end
        return;
      end
      case (traffic_mode[p])
        TRAFFIC_RATE: slot = ((now + p) % rate_den[p]) < rate_num[p];
        TRAFFIC_FULL: slot = 1'b1;
        default: slot = 1'b0;
      endcase
      if (!slot || !ready_1[p] || pool_credit[p] <= 0) return;
      q = pick_queue(p);
      if (q >= 0) offer(p, make_flit(p, q), 1'b0);
    endfunction

    // Scheduler: one grant a cycle
    static function void grant(int p, int q);
      d_gnt_valid[p] = 1'b1;
      d_gnt_queue[5*p +: 5] = 5'(q);
      total_grants++;
      if (gnt_ready_1[p]) begin
        grant_wait[p].push_back('{queue: q, cycle: now, force_grant: 1'b0});
        unresolved[p][q]++;
      end else begin
        total_grant_drops++;
        count_event(p, CNT_GRANT_DROP);
      end
    endfunction

    // Judge each grant once every flit that left up to four cycles after it has been seen
    static function void resolve_grants(int m);
      grant_t g;
      for (int p = 0; p < PORTS; p++)
        while (grant_wait[p].size() > 0 && grant_wait[p][0].cycle + 4 <= m) begin
          g = grant_wait[p].pop_front();
          unresolved[p][g.queue]--;
          if (pending[p][g.queue] >= GRANTS_HELD) begin
            total_grant_drops++;
            count_event(p, CNT_GRANT_DROP);
          end else begin
            pending[p][g.queue]++;
            grant_ring[g.cycle & 7][p] = g.queue + 1;
          end
        end
    endfunction

    // Grants sent to a queue and not yet used, as the scheduler counts them
    static function int granted(int p, int q);
      return pending[p][q] + unresolved[p][q];
    endfunction

    static function void drive_grants(int p);
      grant_t item;
      logic [31:0] candidates;
      int q;
      if (grantq[p].size() > 0 && (grantq[p][0].cycle == 0 || grantq[p][0].cycle <= now)) begin
        item = grantq[p][0];
        if (item.cycle != 0 && item.cycle < now) begin
          fail($sformatf("port %0d: grant for cycle %0d came too late", p, item.cycle));
          void'(grantq[p].pop_front());
        end else if (item.force_grant || gnt_ready_1[p]) begin
          void'(grantq[p].pop_front());
          grant(p, item.queue);
        end else if (item.cycle != 0) begin
          fail($sformatf("port %0d: grant for cycle %0d found gnt_ready low", p, item.cycle));
          void'(grantq[p].pop_front());
        end
        return;
      end
      if (!gnt_ready_1[p] || sched_mode[p] == SCHED_OFF) return;
      if (sched_skip_permille[p] > 0 && int'(rand32() % 1000) < sched_skip_permille[p]) return;
      candidates = '0;
      for (int i = 0; i < QUEUES; i++) begin
        if (sched_mode[p] == SCHED_STATUS)
          candidates[i] = qs_nonempty[32*p + i] && !sched_block[p][i] && granted(p, i) < sched_cap[p];
        else
          candidates[i] = expq[p][i].size() > granted(p, i) && granted(p, i) < GRANTS_HELD;
      end
      if (candidates == '0) return;
      for (int i = 1; i <= QUEUES; i++) begin
        q = (sched_rr[p] + i) % QUEUES;
        if (candidates[q]) begin
          sched_rr[p] = q;
          grant(p, q);
          return;
        end
      end
    endfunction

    // Sequencer tasks, which run at the falling edge
    static task tick(int cycles = 1);
      repeat (cycles) @(negedge clk);
    endtask

    static function int write_submit(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                                        int lead = 0, int not_before = 0);
      int id = axi_next_id++;
      write_queue.push_back('{addr: addr, data: data, strb: strb, lead: lead, not_before: not_before, id: id,
                              accepted: 0});
      write_done_flag[id] = 1'b0;
      write_accepted_flag[id] = 1'b0;
      return id;
    endfunction

    static function int read_submit(logic [11:0] addr, int not_before = 0);
      int id = axi_next_id++;
      read_queue.push_back('{addr: addr, not_before: not_before, id: id});
      read_done_flag[id] = 1'b0;
      return id;
    endfunction

    static task write_wait(int id, output logic [1:0] resp);
      int waited = 0;
      while (!write_done_flag[id] && waited < 2000) begin
        tick();
        waited++;
      end
      if (!write_done_flag[id]) begin
        fail($sformatf("AXI4-Lite write %0d got no response", id));
        resp = 2'b11;
      end else resp = write_result[id];
    endtask

    static task read_wait(int id, output logic [31:0] data);
      int waited = 0;
      while (!read_done_flag[id] && waited < 2000) begin
        tick();
        waited++;
      end
      if (!read_done_flag[id]) begin
        fail($sformatf("AXI4-Lite read %0d got no response", id));
        data = '0;
      end else data = read_data[id];
    endtask

    static task reg_write(logic [11:0] addr, logic [31:0] data, int expected = EXPECT_OKAY,
                             logic [3:0] strb = 4'hF);
      logic [1:0] resp;
      int id = write_submit(addr, data, strb);
      write_wait(id, resp);
      check_response(expected, resp, $sformatf("write 0x%08h to 0x%03h", data, addr));
    endtask

    static task reg_read(logic [11:0] addr, output logic [31:0] data);
      int id = read_submit(addr);
      read_wait(id, data);
    endtask

    static task reg_check(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string what);
      logic [31:0] data;
      reg_read(addr, data);
      if (((data ^ value) & mask) != 0)
        fail($sformatf("%s (0x%03h): read 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, value, mask));
    endtask

    // STATUS as the model sees it, for a quiet port
    static task check_status(int p);
      logic [31:0] value;
      logic [31:0] mask;
      int stopped = stopped_state(p, now + 4);
      value = '0;
      value[0] = ing_ready[p];
      value[1] = held[p] == 0;
      value[2] = reg_refused[p];
      value[4] = gnt_ready[p];
      value[STATUS_STOPPED] = stopped == 1;
      value[25:16] = 10'(held[p]);
      mask = '1;
      mask[STATUS_STOPPED] = stopped != 2;
      reg_check(status_addr(p), value, mask, $sformatf("STATUS of port %0d", p));
    endtask

    // Poll STATUS.STOPPED of a disabled port
    static task wait_stopped(int p, int limit = 60);
      logic [31:0] data;
      int reads = 0;
      do begin
        reg_read(status_addr(p), data);
        reads++;
      end while (!data[STATUS_STOPPED] && reads < limit);
      if (!data[STATUS_STOPPED]) fail($sformatf("STATUS.STOPPED of port %0d still low after %0d reads", p, reads));
      else stopped_known[p] = 1'b1;
    endtask

    // Read STATUS under traffic. HELD lags by up to six cycles, counts a flit from its enqueue up to three cycles
    // after the offer, and drops it at read-out three cycles before egress, so it may sit six below the model.
    static task check_status_live(int p);
      logic [31:0] data;
      int start = now;
      int low = 1 << 30;
      int high = 0;
      int value;
      reg_read(status_addr(p), data);
      if (now - start > 20) return;
      for (int c = start - 10; c < now; c++) begin
        if (held_history[p][c & 31] < low) low = held_history[p][c & 31];
        if (held_history[p][c & 31] > high) high = held_history[p][c & 31];
      end
      value = int'(data[25:16]);
      if (value < low - 6 || value > high)
        fail($sformatf("STATUS.HELD of port %0d reads %0d while the port held %0d to %0d flits", p, value, low, high));
      if (data[1] != (value == 0))
        fail($sformatf("STATUS.EMPTY of port %0d reads %0d with HELD %0d", p, data[1], value));
    endtask

    static task check_counters(int p);
      logic [31:0] data;
      for (int c = 0; c < COUNTERS; c++) begin
        reg_read(counter_addr(p, c), data);
        if (data[31:16] != '0 || int'(data[15:0]) < count_min[p][c] || int'(data[15:0]) > count_max[p][c])
          fail($sformatf("counter %0d of port %0d reads 0x%08h, expected %0d to %0d", c, p, data,
                         count_min[p][c], count_max[p][c]));
      end
    endtask

    static task wait_axil_phase();
      @(negedge clk);
      while (!axil_phase) @(negedge clk);
    endtask

    static task wait_ready(logic [15:0] ports, int limit = 2000);
      int waited = 0;
      while ((ing_ready & ports) != ports && waited < limit) begin
        tick();
        waited++;
      end
      if ((ing_ready & ports) != ports)
        fail($sformatf("ing_ready 0x%04h did not rise for ports 0x%04h", ing_ready, ports));
    endtask

    static task wait_sent(int limit = 3000);
      int waited = 0;
      bit busy = 1'b1;
      while (busy && waited < limit) begin
        busy = 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (sendq[p].size() > 0 || grantq[p].size() > 0) busy = 1'b1;
        if (busy) begin
          tick();
          waited++;
        end
      end
      if (busy) fail("directed flits or grants were not all sent");
    endtask

    static function int total_held();
      int total = 0;
      for (int p = 0; p < PORTS; p++) total += held[p];
      return total;
    endfunction

    static function bit port_quiet(int p);
      return held[p] == 0 && credits_out[p] == 0 && egress_list[p].size() == 0 && credit_list[p].size() == 0;
    endfunction

    static task wait_drained(logic [15:0] ports, int limit = 3000);
      int waited = 0;
      bit busy = 1'b1;
      while (busy && waited < limit) begin
        busy = 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (ports[p] && !port_quiet(p)) busy = 1'b1;
        if (busy) begin
          tick();
          waited++;
        end
      end
      if (busy)
        for (int p = 0; p < PORTS; p++)
          if (ports[p] && !port_quiet(p))
            fail($sformatf("port %0d did not drain: %0d flits held, %0d credits out", p, held[p], credits_out[p]));
    endtask

    static task set_traffic(logic [15:0] ports, int mode, logic [31:0] queues = '1, int num = 5, int den = 6);
      for (int p = 0; p < PORTS; p++)
        if (ports[p]) begin
          traffic_mode[p] = mode;
          traffic_queues[p] = queues;
          rate_num[p] = num;
          rate_den[p] = den;
        end
    endtask

    static task set_scheduler(logic [15:0] ports, int mode, int cap = 2, logic [31:0] block = '0);
      for (int p = 0; p < PORTS; p++)
        if (ports[p]) begin
          sched_mode[p] = mode;
          sched_cap[p] = cap;
          sched_block[p] = block;
        end
    endtask

    static task send(int p, flit_t f, int cycle = 0, bit force_send = 1'b0, bit measure = 1'b0);
      sendq[p].push_back('{flit: f, cycle: cycle, force_send: force_send, measure: measure});
    endtask

    static task send_grant(int p, int q, int cycle = 0, bit force_grant = 1'b0);
      grantq[p].push_back('{queue: q, cycle: cycle, force_grant: force_grant});
    endtask

    static task enable_ports(logic [15:0] ports);
      for (int p = 0; p < PORTS; p++)
        if (ports[p]) reg_write(ctrl_addr(p), {24'b0, reg_mask[p], 4'b0001});
      wait_ready(ports);
    endtask

    static task disable_ports(logic [15:0] ports);
      for (int p = 0; p < PORTS; p++)
        if (ports[p]) reg_write(ctrl_addr(p), {24'b0, reg_mask[p], 4'b0000});
    endtask

    // Change the mask of a disabled port once it is stopped
    static task set_mask(int p, logic [3:0] mask, int expected = EXPECT_OKAY);
      if (stopped_state(p, now + 8) != 1) wait_stopped(p);
      reg_write(ctrl_addr(p), {24'b0, mask, 4'b0000}, expected);
    endtask

    static task set_limits(int p, int pool, int l0, int l1, int l2, int l3);
      if (stopped_state(p, now + 8) != 1) wait_stopped(p);
      reg_write(pool_addr(p), 32'(pool));
      reg_write(limit_addr(p, 0), 32'(l0));
      reg_write(limit_addr(p, 1), 32'(l1));
      reg_write(limit_addr(p, 2), 32'(l2));
      reg_write(limit_addr(p, 3), 32'(l3));
    endtask

    static task expect_queue(int p, int q, int count, string what);
      if (expq[p][q].size() != count)
        fail($sformatf("%s: port %0d queue %0d holds %0d flits, expected %0d", what, p, q, expq[p][q].size(), count));
    endtask

    static task stop_traffic();
      set_traffic('1, TRAFFIC_OFF);
      wait_sent();
    endtask

    // Start with both resets low, then release them in the given order
    static task power_on(int order);
      int early;
      tick(12);
      case (order)
        1: begin
          rst_n_request = 1'b1;
          tick(10);
          axil_rst_n_request = 1'b1;
        end
        2: begin
          axil_rst_n_request = 1'b1;
          early = read_submit(12'h000);
          tick(10);
          rst_n_request = 1'b1;
        end
        default: begin
          rst_n_request = 1'b1;
          axil_rst_n_request = 1'b1;
        end
      endcase
      while (!cur_axil_rst_n || !cur_rst_n) tick();
      tick(12);
      note($sformatf("out of reset, release order %0d", order));
      if (order == 2) early_read(early);
    endtask

    // Wait for a read asked for while rst_n was still low after a joint reset
    // The divider restarts only at the rise of rst_n, and the first two axil_clk edges after it accept nothing,
    // which the edge count of axi_edge checks.
    static task early_read(int id);
      logic [31:0] data;
      read_wait(id, data);
      if (!read_accepted_at.exists(id)) return;
      note($sformatf("read asked for while rst_n was low accepted in cycle %0d, rst_n rose in cycle %0d",
                     read_accepted_at[id], core_release_cycle));
      if (read_accepted_at[id] <= core_release_cycle)
        fail($sformatf("AXI4-Lite read accepted in cycle %0d, before rst_n rose in cycle %0d after a joint reset",
                       read_accepted_at[id], core_release_cycle));
    endtask

    // Cut-through and credit return on single flits whose grant is already held
    static task measure_cut_through(logic [15:0] ports, int rounds);
      int queue_of [PORTS];
      for (int r = 0; r < rounds; r++) begin
        for (int p = 0; p < PORTS; p++)
          if (ports[p]) begin
            queue_of[p] = (p * 7 + r * 13 + 3) % QUEUES;
            if (granted(p, queue_of[p]) == 0) send_grant(p, queue_of[p]);
          end
        tick(12);
        for (int p = 0; p < PORTS; p++)
          if (ports[p]) send(p, make_flit(p, queue_of[p]), 0, 1'b0, 1'b1);
        tick(30);
      end
    endtask

    static function int window_rate(logic [15:0] ports, output int worst_port, output string worst_side);
      int length = win_end - win_start;
      int rate;
      int lowest = 1 << 30;
      worst_port = 0;
      worst_side = "in";
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        rate = (win_in[p] * 1000 + length / 2) / length;
        if (rate < lowest) begin
          lowest = rate;
          worst_port = p;
          worst_side = "in";
        end
        rate = (win_out[p] * 1000 + length / 2) / length;
        if (rate < lowest) begin
          lowest = rate;
          worst_port = p;
          worst_side = "out";
        end
      end
      return lowest;
    endfunction

    static task measure_window(int warm, int length);
      for (int p = 0; p < PORTS; p++) begin
        win_in[p] = 0;
        win_out[p] = 0;
      end
      tick(warm);
      win_start = now + 1;
      win_end = win_start + length;
      while (now < win_end + win_delay + 1) tick();
    endtask

    static task check_rate(logic [15:0] ports, string label, bit figure);
      int worst_port;
      string worst_side;
      int rate = window_rate(ports, worst_port, worst_side);
      if (figure) $display("FIGURE sustained_permille %0d", rate);
      else $display("%s %0d", label, rate);
      note($sformatf("lowest rate on port %0d (%s), window of %0d cycles", worst_port, worst_side, win_end - win_start));
      if (rate < 833) fail($sformatf("%s %0d per mille on port %0d (%s), at least 833 required", label, rate,
                                     worst_port, worst_side));
      win_start = -1;
    endtask

    // Drain, then check the state that every run ends in
    static task finish_test();
      stop_traffic();
      tick(8);
      set_scheduler('1, SCHED_DRAIN);
      wait_drained('1);
      tick(12);
      for (int p = 0; p < PORTS; p++) begin
        if (!ing_ready[p]) continue;
        for (int v = 0; v < VLS; v++)
          if (vl_credit[p][v] != int'(reg_limit[p][v]))
            fail($sformatf("port %0d: partner holds %0d VL %0d credits, L is %0d", p, vl_credit[p][v], v, reg_limit[p][v]));
        if (pool_credit[p] != int'(reg_pool[p]))
          fail($sformatf("port %0d: partner holds %0d pool credits, P is %0d", p, pool_credit[p], reg_pool[p]));
      end
      for (int p = 0; p < PORTS; p++) begin
        check_status(p);
        check_counters(p);
      end
      reg_check(12'h000, ID_VALUE, '1, "ID");
      note($sformatf("%0d flits offered, %0d accepted, %0d left, %0d credits", total_offered, total_accepted,
                     total_left, total_credits));
      note($sformatf("%0d grants, %0d dropped, %0d register reads, %0d writes", total_grants, total_grant_drops,
                     total_reads, total_writes));
      note($sformatf("an eligible queue waited for at most %0d flits of other queues", service_wait_max));
      $display("FIGURE cycles %0d", now);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $finish;
    endtask

    // Runs
    static task test_workload();
      power_on(0);
      enable_ports('1);
      set_scheduler('1, SCHED_STATUS, 2);
      set_traffic('1, TRAFFIC_RATE, '1, 5, 6);
      note("all ports at 5 flits in 6 cycles");
      fork
        measure_window(500, window_cycles);
        begin
          tick(1000);
          for (int p = 0; p < PORTS; p++) check_status_live(p);
        end
      join
      check_rate('1, "sustained_permille", 1'b1);
      stop_traffic();
      wait_drained('1);
      set_scheduler('1, SCHED_OFF);
      note("single flits with the grant held");
      measure_cut_through('1, 4);
      $display("FIGURE cut_through_cycles %0d", cut_max);
      $display("FIGURE credit_return_cycles %0d", credit_max_measured);
      note($sformatf("cut-through %0d to %0d cycles over %0d flits, credit return at most %0d over all flits",
                     cut_min, cut_max, cut_count, credit_max_all));
      if (cut_count == 0) fail("no cut-through sample");
      finish_test();
    endtask

    static task test_one_queue();
      power_on(0);
      enable_ports('1);
      for (int p = 0; p < PORTS; p++)
        set_traffic(16'(1 << p), TRAFFIC_FULL, 32'(1) << ((p * 5 + 3) % QUEUES));
      set_scheduler('1, SCHED_STATUS, 10);
      note("one queue a port, full load");
      measure_window(300, 2400);
      check_rate('1, "sustained_permille", 1'b0);
      finish_test();
    endtask

    static task test_grant_first();
      int extra [PORTS][QUEUES];
      int held_queues;
      int held_grants;
      power_on(0);
      enable_ports('1);
      note("grants ahead of their flits");
      measure_cut_through('1, 4);
      $display("cut_through_cycles %0d", cut_max);
      if (cut_count != 4 * PORTS) fail($sformatf("%0d cut-through samples, expected %0d", cut_count, 4 * PORTS));

      note("scheduler grants on the first visible status");
      set_scheduler('1, SCHED_STATUS, 11);
      set_traffic('1, TRAFFIC_RATE, 32'h0101_0F0F, 5, 6);
      tick(1500);
      stop_traffic();
      tick(100);
      set_scheduler('1, SCHED_OFF);
      tick(20);
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < QUEUES; q++)
          if (expq[p][q].size() > pending[p][q])
            fail($sformatf("port %0d queue %0d: %0d flits stranded", p, q, expq[p][q].size() - pending[p][q]));

      held_queues = 0;
      held_grants = 0;
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < QUEUES; q++) begin
          extra[p][q] = 0;
          if (pending[p][q] > 0 && expq[p][q].size() == 0) begin
            for (int i = 0; i < pending[p][q]; i++) send(p, make_flit(p, q));
            send(p, make_flit(p, q));
            extra[p][q] = 1;
            held_queues++;
            held_grants += pending[p][q];
          end
        end
      note($sformatf("%0d grants held on %0d empty queues release later flits", held_grants, held_queues));
      if (held_queues == 0) fail("the scheduler left no grant held on an empty queue");
      wait_sent();
      tick(60);
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < QUEUES; q++)
          if (extra[p][q] != 0) expect_queue(p, q, 1, "after the held grants were used");
      set_scheduler('1, SCHED_DRAIN);
      wait_drained('1);
      set_scheduler('1, SCHED_OFF);
      service_backlog(32'h0000_FFFF);
      service_backlog(32'h5555_5555);
      grants_on_empty_queue(1, 5);
      finish_test();
    endtask

    // Flits wait on one half of the queues and grants on the other, then both halves are fed at once. Grants and
    // flits then meet faster than the port reads out, and every queue stays eligible long enough for the service
    // order to show.
    static task service_backlog(logic [31:0] flit_half);
      int longest = service_wait_max;
      note($sformatf("four flits on each of queues 0x%08h and four grants on each of the others", flit_half));
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 4; i++)
          for (int q = 0; q < QUEUES; q++)
            if (flit_half[q]) send(p, make_flit(p, q));
            else send_grant(p, q);
      wait_sent();
      tick(20);

      note("grants for the flits and flits for the grants, one of each a cycle");
      service_wait_max = 0;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 4; i++)
          for (int q = 0; q < QUEUES; q++)
            if (flit_half[q]) send_grant(p, q);
            else send(p, make_flit(p, q));
      wait_sent();
      wait_drained('1);
      note($sformatf("an eligible queue waited for at most %0d flits of other queues", service_wait_max));
      if (service_wait_max < QUEUES / 2)
        fail($sformatf("the backlog left no queue waiting for %0d flits of other queues", QUEUES / 2));
      if (longest > service_wait_max) service_wait_max = longest;
    endtask

    // Twelve grants wait on empty queue B while queue A of the same VL takes every credit of that VL. A must
    // still be granted and drain, or no credit ever returns for the flit that B waits for.
    static task grants_on_empty_queue(int queue_a, int queue_b);
      int bound = 600;
      int left_before [PORTS];
      int waited;
      logic [15:0] moved;
      logic [15:0] dry;

      // Hold twelve grants on B
      note($sformatf("twelve grants on empty queue %0d, then flits for queue %0d until VL %0d has no credit",
                     queue_b, queue_a, queue_a % VLS));
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 12; i++) send_grant(p, queue_b);
      wait_sent();
      tick(4);
      note($sformatf("gnt_ready 0x%04h with twelve grants held", gnt_ready));

      // Spend the VL on A
      for (int p = 0; p < PORTS; p++) left_before[p] = left_count[p][queue_a];
      set_traffic('1, TRAFFIC_FULL, 32'(1) << queue_a);
      dry = '0;
      waited = 0;
      while (dry != '1 && waited < 400) begin
        tick();
        waited++;
        for (int p = 0; p < PORTS; p++) dry[p] = vl_credit[p][queue_a % VLS] == 0;
      end
      note($sformatf("VL %0d out of credit on ports 0x%04h, %0d flits held on port 0", queue_a % VLS, dry, held[0]));

      // Grant A as a scheduler must, only while gnt_ready is high
      set_scheduler('1, SCHED_STATUS, 4, ~(32'(1) << queue_a));
      moved = '0;
      waited = 0;
      while (moved != '1 && waited < bound) begin
        tick();
        waited++;
        for (int p = 0; p < PORTS; p++) moved[p] = left_count[p][queue_a] > left_before[p];
      end
      if (moved != '1) begin
        for (int p = 0; p < PORTS; p++)
          if (!moved[p])
            fail($sformatf("port %0d hangs: no flit of queue %0d left within %0d cycles, gnt_ready %0b, %0d flits held, %0d grants waiting on queue %0d",
                           p, queue_a, bound, gnt_ready[p], held[p], pending[p][queue_b], queue_b));
        note("core reset to free the hung ports");
        set_traffic('1, TRAFFIC_OFF);
        set_scheduler('1, SCHED_OFF);
        rst_n_request = 1'b0;
        tick(12);
        rst_n_request = 1'b1;
        wait_ready('1);
        return;
      end
      note($sformatf("every port sent a flit of queue %0d within %0d cycles", queue_a, waited));

      // Drain A, then send the flits that the grants on B wait for
      tick(200);
      stop_traffic();
      waited = 0;
      while (total_queue(queue_a) > 0 && waited < 1000) begin
        tick();
        waited++;
      end
      set_scheduler('1, SCHED_OFF);
      note($sformatf("flits for the twelve grants held on queue %0d", queue_b));
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 12; i++) send(p, make_flit(p, queue_b));
      wait_sent();
      tick(40);
      for (int p = 0; p < PORTS; p++) begin
        expect_queue(p, queue_a, 0, "after queue A drained");
        expect_queue(p, queue_b, 0, "after the twelve held grants");
      end
    endtask

    static function int total_queue(int q);
      int total = 0;
      for (int p = 0; p < PORTS; p++) total += expq[p][q].size();
      return total;
    endfunction

    // Fill all four bank pairs from one port of each pair, then try to enable the idle partner on each pair
    static task fill_four_pairs(int side);
      logic [15:0] ports = side == 0 ? 16'h5555 : 16'hAAAA;
      int p;
      note($sformatf("%s ports fill all four bank pairs while their partners are idle", side == 0 ? "even" : "odd"));
      for (int k = 0; k < 8; k++) begin
        p = 2*k + side;
        set_limits(p ^ 1, 64, 16, 16, 16, 16);
        set_mask(p, 4'hF);
        set_limits(p, pool_cap(4'hF), 128, 128, 128, 128);
        reg_write(ctrl_addr(p), 32'hF1);
      end
      wait_ready(ports);
      for (int k = 0; k < 8; k++)
        for (int i = 0; i < pool_cap(4'hF); i++) send(2*k + side, make_flit(2*k + side, i % QUEUES));
      wait_sent();
      tick(20);
      for (int k = 0; k < 8; k++) begin
        p = 2*k + side;
        if (held[p] != pool_cap(4'hF))
          fail($sformatf("port %0d holds %0d flits after the fill, expected %0d", p, held[p], pool_cap(4'hF)));
        check_status(p);
      end

      note("partners refused on every bank pair that holds flits");
      for (int k = 0; k < 8; k++) reg_write(ctrl_addr(2*k + side), 32'hF0);
      for (int k = 0; k < 8; k++)
        for (int r = 0; r < 4; r++) reg_write(ctrl_addr((2*k + side) ^ 1), {24'b0, 4'(1 << r), 4'b0001}, EXPECT_SLVERR);
      set_scheduler(ports, SCHED_DRAIN);
      wait_drained(ports);
      set_scheduler(ports, SCHED_OFF);
    endtask

    static task test_fill_drain();
      power_on(0);
      fill_four_pairs(0);
      fill_four_pairs(1);

      note("AXI4-Lite reset returns every register to its default");
      wait_axil_phase();
      axil_rst_n_request = 1'b0;
      tick(12);
      wait_axil_phase();
      axil_rst_n_request = 1'b1;
      tick(8);
      for (int p = 0; p < 2; p++) begin
        reg_check(ctrl_addr(p), {24'b0, default_mask(p), 4'b0}, '1, "CTRL after the AXI4-Lite reset");
        reg_check(pool_addr(p), DEFAULT_POOL, '1, "POOL after the AXI4-Lite reset");
        for (int v = 0; v < VLS; v++) reg_check(limit_addr(p, v), DEFAULT_LIMIT, '1, "LIMIT after the AXI4-Lite reset");
      end

      enable_ports('1);
      note("fill every port with four interleaved VLs");
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < DEFAULT_POOL; i++) send(p, make_flit(p, i % 4));
      wait_sent();
      tick(20);
      for (int p = 0; p < PORTS; p++)
        if (held[p] != DEFAULT_POOL)
          fail($sformatf("port %0d holds %0d flits after the fill, expected %0d", p, held[p], DEFAULT_POOL));
      for (int p = 0; p < PORTS; p++) check_status(p);

      note("one flit out of every port, then twelve grants held on an empty queue");
      for (int p = 0; p < PORTS; p++) send_grant(p, 1);
      wait_sent();
      tick(20);
      for (int p = 0; p < PORTS; p++) check_status(p);
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 12; i++) send_grant(p, 5);
      wait_sent();
      tick(10);
      if (gnt_ready != '1) fail($sformatf("gnt_ready 0x%04h with twelve grants held on every port", gnt_ready));
      for (int p = 0; p < PORTS; p++) check_status(p);
      for (int p = 0; p < PORTS; p++) send(p, make_flit(p, 5));
      wait_sent();
      tick(20);

      note("grant only queue 0, refill it as credits return");
      set_scheduler('1, SCHED_STATUS, 10, ~32'h1);
      set_traffic('1, TRAFFIC_FULL, 32'h1);
      tick(600);
      for (int p = 0; p < PORTS; p += 5) check_counters(p);

      note("flits for the eleven grants still held");
      stop_traffic();
      set_scheduler('1, SCHED_DRAIN);
      wait_drained('1);
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 11; i++) send(p, make_flit(p, 5));
      wait_sent();
      tick(40);
      for (int p = 0; p < PORTS; p++) expect_queue(p, 5, 0, "after the held grants were used");
      finish_test();
    endtask

    static task test_pool_split();
      power_on(0);
      note("pools of 320 and 64 on masks 0x7 and 0x8");
      for (int k = 0; k < 8; k++) begin
        set_mask(2*k + 1, 4'h8);
        set_limits(2*k + 1, 64, 16, 16, 16, 16);
        set_limits(2*k, 320, 224, 32, 32, 32);
        reg_write(ctrl_addr(2*k), 32'h71);
        reg_write(ctrl_addr(2*k + 1), 32'h81);
      end
      wait_ready('1);
      set_scheduler(16'h5555, SCHED_STATUS, 2, 32'h1);
      set_scheduler(16'hAAAA, SCHED_STATUS, 2);
      set_traffic(16'hAAAA, TRAFFIC_RATE, '1, 5, 6);
      for (int k = 0; k < 8; k++)
        for (int i = 0; i < 224; i++) send(2*k, make_flit(2*k, 0));
      wait_sent();
      note("queue 0 of each even port stalled with 224 flits");
      set_traffic(16'h5555, TRAFFIC_RATE, 32'hEEEE_EEEE, 5, 6);
      measure_window(200, 3000);
      check_rate('1, "sustained_permille", 1'b0);
      stop_traffic();
      set_scheduler('1, SCHED_DRAIN);
      wait_drained('1);
      set_scheduler('1, SCHED_OFF);
      use_held_grants(16'h0001);

      note("P 256 with L 85 on banks 0 to 3 is refused");
      reg_write(ctrl_addr(0), 32'h70);
      set_mask(0, 4'h3);
      set_limits(0, 256, 85, 85, 85, 85);
      reg_write(ctrl_addr(0), 32'h31, EXPECT_SLVERR);
      confined_live_traffic(pool_cap(4'h3), DEFAULT_LIMIT);
      set_scheduler('1, SCHED_DRAIN);

      note("a 384 and 64 split is refused");
      reg_write(ctrl_addr(14), 32'h70);
      reg_write(ctrl_addr(15), 32'h80);
      set_limits(15, 64, 16, 16, 16, 16);
      reg_write(ctrl_addr(15), 32'h81);
      wait_stopped(14);
      reg_write(pool_addr(14), 32'd384);
      reg_write(ctrl_addr(14), 32'h71, EXPECT_SLVERR);
      check_status(14);
      reg_write(ctrl_addr(14), 32'hF1, EXPECT_SLVERR);
      check_status(14);
      reg_write(pool_addr(14), 32'd320);
      check_status(14);
      reg_write(ctrl_addr(14), 32'h71);
      wait_ready(16'hC000);
      set_scheduler('1, SCHED_STATUS, 2);
      set_traffic(16'hC000, TRAFFIC_RATE, 32'hEEEE_EEEE, 5, 6);
      tick(200);
      finish_test();
    endtask

    // Bank of each flit of one port, from the bank choice rule of the specification, for enqueues that meet no
    // read of the port: not the tail bank of the queue while another bank has room, then the most free slots,
    // the lower bank on a tie
    static function void alloc_reset();
      for (int b = 0; b < 8; b++) alloc_free[b] = 64;
      for (int q = 0; q < QUEUES; q++) begin
        alloc_tail[q] = -1;
        alloc_count[q] = 0;
      end
      alloc_bank.delete();
    endfunction

    static function int alloc_enqueue(logic [3:0] mask, flit_t f);
      int q = flit_queue(f);
      int best = -1;
      int room = 0;
      for (int b = 0; b < 8; b++)
        if (mask[b / 2] && alloc_free[b] > 0) room++;
      for (int b = 0; b < 8; b++) begin
        if (!mask[b / 2] || alloc_free[b] == 0) continue;
        if (room > 1 && alloc_count[q] > 0 && b == alloc_tail[q]) continue;
        if (best < 0 || alloc_free[b] > alloc_free[best]) best = b;
      end
      alloc_free[best]--;
      alloc_tail[q] = best;
      alloc_count[q]++;
      alloc_bank[flit_serial(f)] = best;
      return best;
    endfunction

    static function void alloc_dequeue(flit_t f);
      alloc_free[alloc_bank[flit_serial(f)]]++;
      alloc_count[flit_queue(f)]--;
    endfunction

    // Port 0 alone on banks 0 to 3 with its pool full of group 0 flits. One flit at a time is freed and its
    // slot refilled, with a group 1 flit when the slot is in bank 0 and a group 0 flit elsewhere, so that stalled
    // group 0 flits hold banks 1 to 3 and the live group 1 traffic has bank 0 alone.
    static task confined_live_traffic(int pool, int limit);
      int vl;
      int live;
      int rounds;
      int waited;
      int count;
      int rate_in;
      int rate_out;
      int stalled [8];
      int waiting [8];
      flit_t f;
      flit_t freed;

      // Fill the pool with group 0 flits
      note($sformatf("port 0 on banks 0 to 3 with P %0d and L %0d, filled with group 0 flits", pool, limit));
      set_limits(0, pool, limit, limit, limit, limit);
      reg_write(ctrl_addr(0), 32'h31);
      wait_ready(16'h0001);
      alloc_reset();
      for (int i = 0; i < pool; i++) begin
        f = make_flit(0, i % VLS);
        void'(alloc_enqueue(4'h3, f));
        send(0, f);
      end
      wait_sent();
      tick(20);

      // Free and refill one slot at a time, with no read beside a write
      live = 0;
      rounds = 0;
      vl = 0;
      while (live < pool / 4 && rounds < 2 * pool) begin
        rounds++;
        freed = expq[0][vl][0].flit;
        count = left_count[0][vl];
        send_grant(0, vl);
        waited = 0;
        while ((left_count[0][vl] == count || pool_credit[0] == 0) && waited < 100) begin
          tick();
          waited++;
        end
        alloc_dequeue(freed);
        if (alloc_bank[flit_serial(freed)] == 0) begin
          f = make_flit(0, 4 + vl);
          live++;
        end else f = make_flit(0, vl);
        void'(alloc_enqueue(4'h3, f));
        send(0, f);
        wait_sent();
        tick(4);
        vl = (vl + 1) % VLS;
      end
      tick(20);
      for (int b = 0; b < 8; b++) begin
        stalled[b] = 0;
        waiting[b] = 0;
      end
      for (int q = 0; q < 2 * VLS; q++)
        foreach (expq[0][q][i])
          if (q < VLS) stalled[alloc_bank[flit_serial(expq[0][q][i].flit)]]++;
          else waiting[alloc_bank[flit_serial(expq[0][q][i].flit)]]++;
      note($sformatf("%0d rounds: group 1 flits %0d %0d %0d %0d and group 0 flits %0d %0d %0d %0d in banks 0 to 3",
                     rounds, waiting[0], waiting[1], waiting[2], waiting[3], stalled[0], stalled[1], stalled[2],
                     stalled[3]));

      // Grant group 1 only and refill it at full rate
      set_scheduler(16'h0001, SCHED_STATUS, 8, ~32'h0000_00F0);
      set_traffic(16'h0001, TRAFFIC_FULL, 32'h0000_00F0);
      measure_window(200, 2000);
      rate_in = (win_in[0] * 1000 + 1000) / 2000;
      rate_out = (win_out[0] * 1000 + 1000) / 2000;
      win_start = -1;
      $display("live_permille in %0d out %0d", rate_in, rate_out);
      if (rate_in < 833 || rate_out < 833)
        fail($sformatf("port 0: live group 1 traffic in %0d and out %0d flits per 1,000 cycles beside %0d stalled flits, at least 833 required",
                       rate_in, rate_out, held[0] - total_group(0, 1)));

      // Drain and disable
      set_traffic(16'h0001, TRAFFIC_OFF);
      wait_sent();
      set_scheduler(16'h0001, SCHED_DRAIN);
      wait_drained(16'h0001);
      set_scheduler(16'h0001, SCHED_OFF);
      reg_write(ctrl_addr(0), 32'h30);
    endtask

    // Send a flit for every grant held on an empty queue, and wait until they have left
    static task use_held_grants(logic [15:0] ports);
      for (int p = 0; p < PORTS; p++)
        if (ports[p])
          for (int q = 0; q < QUEUES; q++)
            for (int i = expq[p][q].size(); i < pending[p][q]; i++) send(p, make_flit(p, q));
      wait_sent();
      wait_drained(ports);
    endtask

    static function int total_group(int p, int group);
      int total = 0;
      for (int v = 0; v < VLS; v++) total += expq[p][4 * group + v].size();
      return total;
    endfunction

    static task test_collide();
      int queue_of [PORTS];
      int base;
      power_on(0);
      enable_ports('1);
      set_scheduler('1, SCHED_OFF);
      for (int p = 0; p < PORTS; p++) queue_of[p] = (p * 3 + 1) % QUEUES;

      for (int round = 0; round < 2; round++) begin
        note($sformatf("one flit in the queue, grant from -6 to +6 cycles around the next enqueue, round %0d", round));
        for (int p = 0; p < PORTS; p++) begin
          send(p, make_flit(p, queue_of[p]));
          if (p >= 13) send(p, make_flit(p, queue_of[p]));
        end
        tick(20);
        base = now + 8 + round;
        for (int p = 0; p < PORTS; p++) begin
          send(p, make_flit(p, queue_of[p]), base);
          send_grant(p, queue_of[p], p < 13 ? base + p - 6 : base + p - 14);
        end
        tick(40);
        for (int p = 0; p < PORTS; p++) expect_queue(p, queue_of[p], p < 13 ? 1 : 2, "after one grant");
        for (int p = 0; p < PORTS; p++) begin
          send_grant(p, queue_of[p]);
          if (p >= 13) send_grant(p, queue_of[p]);
        end
        tick(40);
        for (int p = 0; p < PORTS; p++) expect_queue(p, queue_of[p], 0, "after the second grant");

        note("empty queue, grant from -6 to +6 cycles around its flit");
        base = now + 8 + round;
        for (int p = 0; p < 13; p++) begin
          send(p, make_flit(p, queue_of[p]), base);
          send_grant(p, queue_of[p], base + p - 6);
        end
        for (int p = 13; p < PORTS; p++) begin
          send(p, make_flit(p, queue_of[p]), base);
          send(p, make_flit(p, queue_of[p]), base + 1);
          send_grant(p, queue_of[p], base - 1);
          send_grant(p, queue_of[p], base + p - 13);
        end
        tick(40);
        for (int p = 0; p < PORTS; p++) expect_queue(p, queue_of[p], 0, "after a grant around the flit");
      end

      tick(10);
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VLS; v++)
          if (vl_credit[p][v] != int'(reg_limit[p][v]))
            fail($sformatf("port %0d: %0d VL %0d credits back, L is %0d", p, vl_credit[p][v], v, reg_limit[p][v]));
        if (pool_credit[p] != int'(reg_pool[p]))
          fail($sformatf("port %0d: %0d pool credits back, P is %0d", p, pool_credit[p], reg_pool[p]));
      end

      // Split the bank pairs between the two ports of each pair in every way
      disable_ports('1);
      for (int p = 0; p < PORTS; p++) set_limits(p, 64, 16, 16, 16, 16);
      split_masks(4'hC, 4'h3);
      queue_sweep(0);
      split_masks(4'h7, 4'h8);
      queue_sweep(2);
      split_masks(4'h8, 4'h7);
      queue_sweep(4);
      split_masks(4'hF, 4'h0);
      queue_sweep(6);
      split_masks(4'h0, 4'hF);
      queue_sweep(8);
      finish_test();
    endtask

    // Give the even port of every pair one mask and the odd port another, and enable each port that has pairs
    static task split_masks(logic [3:0] even_mask, logic [3:0] odd_mask);
      logic [3:0] mask;
      logic [15:0] ports = '0;
      note($sformatf("masks 0x%0h and 0x%0h on the two ports of every pair", even_mask, odd_mask));
      for (int p = 0; p < PORTS; p++)
        if (reg_enable[p]) reg_write(ctrl_addr(p), {24'b0, reg_mask[p], 4'b0000});
      for (int p = 0; p < PORTS; p++) begin
        mask = p[0] ? odd_mask : even_mask;
        if (mask != 0 && mask != reg_mask[p]) set_mask(p, mask);
      end
      for (int p = 0; p < PORTS; p++) begin
        mask = p[0] ? odd_mask : even_mask;
        if (mask == 0) continue;
        if ((mask & reg_mask[p ^ 1]) != 0 && stopped_state(p ^ 1, now + 8) != 1) wait_stopped(p ^ 1);
        reg_write(ctrl_addr(p), {24'b0, mask, 4'b0001});
        ports[p] = 1'b1;
      end
      wait_ready(ports);
    endtask

    // One- and two-flit queues on every queue of every enabled port, with grants and flits meeting at offsets
    // from -4 to +4 cycles that move with the queue number and the shift
    static task queue_sweep(int shift);
      logic [15:0] ports = '0;
      int base;
      int depth [QUEUES];
      for (int p = 0; p < PORTS; p++) ports[p] = reg_enable[p];

      // Send two flits to every queue, then two grants to each
      note("two flits in every queue, then two grants for each");
      for (int p = 0; p < PORTS; p++)
        if (ports[p])
          for (int q = 0; q < QUEUES; q++) begin
            send(p, make_flit(p, q));
            send(p, make_flit(p, q));
          end
      wait_sent();
      tick(10);
      for (int p = 0; p < PORTS; p++)
        if (ports[p])
          for (int q = 0; q < QUEUES; q++) begin
            send_grant(p, q);
            send_grant(p, q);
          end
      wait_sent();
      wait_drained(ports);

      // Hold two grants on every queue, then send two flits to each
      note("two grants on every queue, then two flits for each");
      for (int p = 0; p < PORTS; p++)
        if (ports[p])
          for (int q = 0; q < QUEUES; q++) begin
            send_grant(p, q);
            send_grant(p, q);
          end
      wait_sent();
      tick(10);
      for (int p = 0; p < PORTS; p++)
        if (ports[p])
          for (int q = 0; q < QUEUES; q++) begin
            send(p, make_flit(p, q));
            send(p, make_flit(p, q));
          end
      wait_sent();
      wait_drained(ports);

      // Hold one or two flits, then grant around the next flit
      // Groups of four queues alternate between depths, so that each VL keeps four credits for the timed flits.
      note($sformatf("one or two flits in every queue, a grant from -4 to +4 cycles around the next, shift %0d", shift));
      for (int q = 0; q < QUEUES; q++) depth[q] = 1 + (((q >> 2) + shift / 2) & 1);
      for (int p = 0; p < PORTS; p++)
        if (ports[p])
          for (int q = 0; q < QUEUES; q++)
            for (int i = 0; i < depth[q]; i++) send(p, make_flit(p, q));
      wait_sent();
      tick(10);
      base = now + 10;
      for (int p = 0; p < PORTS; p++)
        if (ports[p])
          for (int q = 0; q < QUEUES; q++) begin
            send(p, make_flit(p, q), base + 12 * q);
            send_grant(p, q, base + 12 * q + (q + shift) % 9 - 4);
          end
      wait_sent();
      tick(30);
      for (int p = 0; p < PORTS; p++)
        if (ports[p])
          for (int q = 0; q < QUEUES; q++) expect_queue(p, q, depth[q], "after one grant around the next flit");
      set_scheduler(ports, SCHED_DRAIN);
      wait_drained(ports);
      set_scheduler(ports, SCHED_OFF);

      // Grant empty queues around their flit
      note("empty queues, a grant from -4 to +4 cycles around the flit");
      base = now + 10;
      for (int p = 0; p < PORTS; p++)
        if (ports[p])
          for (int q = 0; q < QUEUES; q++) begin
            send(p, make_flit(p, q), base + 12 * q);
            send_grant(p, q, base + 12 * q + (q + shift + 4) % 9 - 4);
          end
      wait_sent();
      tick(30);
      for (int p = 0; p < PORTS; p++)
        if (ports[p])
          for (int q = 0; q < QUEUES; q++) expect_queue(p, q, 0, "after a grant around the flit");
    endtask

    static task test_axil_reset();
      logic [1:0] resp;
      int id;
      int accepted;
      int release_cycle;
      power_on(0);
      tail_bank_pairs(0);
      tail_bank_pairs(1);
      note("pairs split one bank pair each, every port holds a stalled queue");
      for (int k = 0; k < 8; k++) begin
        set_mask(2*k, 4'h1);
        set_limits(2*k, 64, 56, 3, 3, 3);
        set_mask(2*k + 1, 4'h2);
        set_limits(2*k + 1, 64, 10, 10, 10, 34);
        reg_write(ctrl_addr(2*k), 32'h11);
        reg_write(ctrl_addr(2*k + 1), 32'h21);
      end
      wait_ready('1);
      set_scheduler(16'hAAAA, SCHED_STATUS, 2, 32'h8);
      set_scheduler(16'h5555, SCHED_STATUS, 2, 32'h1);
      set_scheduler(16'h0010, SCHED_STATUS, 2, 32'h201);
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 30; i++) send(2*k + 1, make_flit(2*k + 1, 3));
        for (int i = 0; i < 50; i++) send(2*k, make_flit(2*k, 0));
      end
      send(5, bad_data(make_flit(5, 0), 2));

      // Keep even ports sending on VL 0 beyond its default limit of 48, which the copied limit of 56 allows
      set_traffic(16'hAAAA, TRAFFIC_RATE, 32'h7777_7777, 5, 6);
      set_traffic(16'h5555, TRAFFIC_RATE, 32'h1111_1110, 5, 6);
      wait_sent();
      tick(300);

      note("AXI4-Lite reset alone in mid-traffic");
      wait_axil_phase();
      axil_rst_n_request = 1'b0;
      accepted = total_accepted;
      tick(8);
      id = write_submit(ctrl_addr(0), 32'h31);
      wait_axil_phase();
      axil_rst_n_request = 1'b1;
      release_cycle = now + 1;
      send(2, make_flit(2, 4), release_cycle, 1'b1);
      send_grant(4, 9, release_cycle);
      write_wait(id, resp);
      check_response(EXPECT_SLVERR, resp, "enable of port 0 in the first AXI4-Lite cycle");
      note($sformatf("%0d flits accepted after the AXI4-Lite reset started", total_accepted - accepted));
      if (total_accepted - accepted < 8) fail("too few flits arrived after the AXI4-Lite reset started");
      check_status(0);
      for (int k = 1; k < 8; k++) reg_write(ctrl_addr(2*k), 32'h31, EXPECT_SLVERR);
      tick(100);
      if (ing_ready != '0) fail($sformatf("ing_ready 0x%04h after the AXI4-Lite reset", ing_ready));

      note("drain the stalled queues, then enable again");
      set_scheduler(16'hFFEF, SCHED_STATUS, 2);
      set_scheduler(16'h0010, SCHED_STATUS, 2, 32'h200);
      wait_drained(16'hFFFF);
      for (int k = 0; k < 8; k++) begin
        reg_write(ctrl_addr(2*k), 32'h31);
        reg_write(ctrl_addr(2*k + 1), 32'hC1);
      end
      wait_ready('1);
      send(4, make_flit(4, 9));
      tick(40);
      expect_queue(4, 9, 0, "flit on the grant held through the AXI4-Lite reset");
      set_traffic('1, TRAFFIC_RATE, ~32'h200, 5, 6);
      tick(300);
      one_edge_axil_reset();
      finish_test();
    endtask

    // Leave the request toggle of every partition high, then hold axil_rst_n low for one axil_clk cycle. The relays
    // must drop their toggles with the register block, or a partition leaving its register reset would take the
    // last access again.
    static task one_edge_axil_reset();
      note("one-edge AXI4-Lite reset after one write to each partition");
      stop_traffic();
      wait_axil_phase();
      axil_rst_n_request = 1'b0;
      tick(12);
      wait_axil_phase();
      axil_rst_n_request = 1'b1;
      tick(8);
      for (int k = 0; k < 8; k++) reg_write(ctrl_addr(2*k), 32'h31);
      wait_axil_phase();
      axil_rst_n_request = 1'b0;
      wait_axil_phase();
      axil_rst_n_request = 1'b1;
      tick(20);
      for (int k = 0; k < 8; k++)
        reg_check(ctrl_addr(2*k), {24'b0, default_mask(2*k), 4'b0}, '1, "CTRL after a one-edge AXI4-Lite reset");
      tick(40);
      if (ing_ready != '0) fail($sformatf("ing_ready 0x%04h after a one-edge AXI4-Lite reset", ing_ready));
    endtask

    // The bank choice of one port, seen through the pair that its last flit is left in. Four flits go to four
    // banks, two of them are read out, and a second flit of the queue whose tail is in the odd bank of the first
    // pair must take the even bank of that pair, the lower of the two with most room. An AXI4-Lite reset then
    // returns the masks to their defaults, and the partner's enable is refused only on the pair that holds the
    // flit. An even port runs this on banks 4 to 7 and an odd port on banks 0 to 3, away from its default mask,
    // which would keep both pairs closed to the partner. The side picks the port of each port pair.
    static task tail_bank_pairs(int side);
      int port_of [8];
      logic [3:0] mask_of [8];
      int pair_of [8];
      int queue_x [8];
      int queue_a [8];
      int queue_c [8];
      int queue_d [8];
      flit_t last [8];
      flit_t first [4];
      int p;
      int other;
      note("bank choice beside a queue tail in an odd bank, seen through the pair that its flit holds");
      for (int k = 0; k < 8; k++) begin
        port_of[k] = 2*k + (k + side) % 2;
        mask_of[k] = port_of[k] % 2 == 0 ? 4'hC : 4'h3;
        queue_x[k] = k;
        queue_a[k] = k + 8;
        queue_c[k] = k + 16;
        queue_d[k] = k + 24;
        p = port_of[k];
        if (mask_of[k] != reg_mask[p]) set_mask(p, mask_of[k]);
        if (stopped_state(p ^ 1, now + 8) != 1) wait_stopped(p ^ 1);
        reg_write(ctrl_addr(p), {24'b0, mask_of[k], 4'b0001});
      end
      for (int k = 0; k < 8; k++) wait_ready(16'(1 << port_of[k]));

      // Send X, A, C and D, one a bank, and predict the bank of the second flit of A once X and C have left
      for (int k = 0; k < 8; k++) begin
        p = port_of[k];
        first[0] = make_flit(p, queue_x[k]);
        first[1] = make_flit(p, queue_a[k]);
        first[2] = make_flit(p, queue_c[k]);
        first[3] = make_flit(p, queue_d[k]);
        last[k] = make_flit(p, queue_a[k]);
        alloc_reset();
        for (int i = 0; i < 4; i++) begin
          void'(alloc_enqueue(mask_of[k], first[i]));
          send(p, first[i]);
        end
        alloc_dequeue(first[0]);
        alloc_dequeue(first[2]);
        pair_of[k] = alloc_enqueue(mask_of[k], last[k]) / 2;
      end
      wait_sent();
      tick(20);
      for (int k = 0; k < 8; k++) begin
        send_grant(port_of[k], queue_x[k]);
        send_grant(port_of[k], queue_c[k]);
      end
      wait_sent();
      tick(20);
      for (int k = 0; k < 8; k++) send(port_of[k], last[k]);
      wait_sent();
      tick(20);

      // Read out all but the second flit of A
      for (int k = 0; k < 8; k++) begin
        send_grant(port_of[k], queue_a[k]);
        send_grant(port_of[k], queue_d[k]);
      end
      wait_sent();
      tick(20);
      for (int k = 0; k < 8; k++)
        if (held[port_of[k]] != 1) fail($sformatf("port %0d holds %0d flits, expected 1", port_of[k], held[port_of[k]]));

      // Return the masks to their defaults, then enable the partner on either pair
      wait_axil_phase();
      axil_rst_n_request = 1'b0;
      tick(12);
      wait_axil_phase();
      axil_rst_n_request = 1'b1;
      tick(24);
      for (int k = 0; k < 8; k++) begin
        other = port_of[k] ^ 1;
        note($sformatf("port %0d holds its flit in pair %0d, port %0d is refused there", port_of[k], pair_of[k], other));
        set_mask(other, 4'(1 << pair_of[k]));
        set_limits(other, 64, 16, 16, 16, 16);
        reg_write(ctrl_addr(other), {24'b0, 4'(1 << pair_of[k]), 4'b0001}, EXPECT_SLVERR);
        set_mask(other, 4'(1 << (pair_of[k] ^ 1)));
        reg_write(ctrl_addr(other), {24'b0, 4'(1 << (pair_of[k] ^ 1)), 4'b0001});
        reg_write(ctrl_addr(other), {24'b0, 4'(1 << (pair_of[k] ^ 1)), 4'b0000});
        send_grant(port_of[k], queue_a[k]);
      end
      wait_sent();
      wait_drained('1);
    endtask

    static task test_credit_restart();
      int restarts [PORTS];
      int marks [PORTS];
      power_on(0);
      enable_ports('1);
      set_scheduler('1, SCHED_STATUS, 2);
      set_traffic('1, TRAFFIC_RATE, '1, 5, 6);
      tick(300);

      note("core reset in mid-traffic");
      rst_n_request = 1'b0;
      tick(12);
      rst_n_request = 1'b1;
      wait_ready('1);
      tick(300);

      note("disable ports 0 to 7 in mid-traffic, then enable again");
      disable_ports(16'h00FF);
      wait_drained(16'h00FF);
      tick(4);
      if (ing_ready[7:0] != '0) fail($sformatf("ing_ready 0x%04h on disabled ports", ing_ready));
      enable_ports(16'h00FF);
      tick(300);

      // Expect one marked cycle on each port and traffic going on without a restart
      note("a flit with a corrupted VL on ports 8 to 15");
      for (int p = 0; p < PORTS; p++) begin
        restarts[p] = restart_count[p];
        marks[p] = mark_count[p];
      end
      for (int p = 8; p < PORTS; p++) send(p, bad_sideband(make_flit(p, (p * 5) % QUEUES)));
      wait_sent();
      tick(300);
      for (int p = 0; p < PORTS; p++) begin
        if (restart_count[p] != restarts[p])
          fail($sformatf("ing_ready port %0d restarted %0d times after bad sideband parity", p,
                         restart_count[p] - restarts[p]));
        if (mark_count[p] - marks[p] != (p >= 8 ? 1 : 0))
          fail($sformatf("ing_ready port %0d rose after %0d runs of marks, expected %0d", p, mark_count[p] - marks[p],
                         p >= 8 ? 1 : 0));
      end
      mark_beside_disable(3);
      finish_test();
    endtask

    // A flit with bad sideband parity offered 4 to 0 cycles before ing_ready falls for a disable, so that its
    // mark comes just before the fall, on it or inside the restart's low time. The first round sends no bad flit
    // and checks that the fall comes at edge 6 of the write. Only a mark with a high cycle before the fall is a
    // run of its own; every other one is covered by the restart, which must last four cycles and reload.
    static task mark_beside_disable(int p);
      logic [1:0] resp;
      int id;
      int fall;
      int restarts;
      int marks;
      bit high_before;
      bit low_at;
      note($sformatf("bad sideband parity 4 to 0 cycles before port %0d falls for a disable", p));
      for (int k = -1; k <= 4; k++) begin
        tick(20);
        restarts = restart_count[p];
        marks = mark_count[p];
        id = write_submit(ctrl_addr(p), {24'b0, reg_mask[p], 4'b0000});
        // The wait ends in the cycle that edge 0 of the write starts, so edge 6 starts cycle now + 6
        while (!write_accepted_flag[id]) tick();
        fall = now + 6;
        if (k >= 0) send(p, bad_sideband(make_flit(p, 4 * k + 1)), fall - k);
        while (now < fall + RESTART_LOW - 1) begin
          tick();
          if (now == fall - 1) high_before = ing_ready[p];
          if (now == fall) low_at = !ing_ready[p];
          if (now >= fall && ing_ready[p])
            fail($sformatf("port %0d: ing_ready high in cycle %0d, %0d cycles after its fall for a disable", p, now,
                           now - fall));
        end
        if (k < 0 && !(high_before && low_at))
          fail($sformatf("port %0d: ing_ready %0b and %0b in cycles %0d and %0d, expected to fall at edge 6 of the disable",
                         p, high_before, !low_at, fall - 1, fall));
        write_wait(id, resp);
        check_response(EXPECT_OKAY, resp, "disable");
        wait_drained(16'(1 << p));
        enable_ports(16'(1 << p));
        if (restart_count[p] != restarts + 1 || mark_count[p] != marks + (k == 4 ? 1 : 0))
          fail($sformatf("port %0d: bad flit %0d cycles before the fall for a disable gave %0d restarts and %0d runs of marks, expected 1 and %0d",
                         p, k, restart_count[p] - restarts, mark_count[p] - marks, k == 4 ? 1 : 0));
      end
    endtask

    static task test_core_reset();
      logic [1:0] resp;
      logic [31:0] value;
      int id;
      int release_cycle;
      power_on(1);
      reg_check(ctrl_addr(0), 32'h30, '1, "CTRL of port 0 after power-on");
      reg_check(ctrl_addr(1), 32'hC0, '1, "CTRL of port 1 after power-on");
      enable_ports(16'h7FFF);
      set_scheduler(16'h7FFF, SCHED_STATUS, 2);
      set_scheduler(16'h0002, SCHED_STATUS, 2, 32'h80);
      set_scheduler(16'h0008, SCHED_STATUS, 2, 32'h20);
      set_traffic(16'h7FFF, TRAFFIC_RATE, ~32'hA0, 5, 6);
      tick(300);

      note("core reset alone during an AXI4-Lite write");
      wait_stopped(15);
      id = write_submit(pool_addr(15), 32'd200);
      while (!write_accepted_flag[id]) tick();
      rst_n_request = 1'b0;
      write_wait(id, resp);
      check_response(EXPECT_OKAY, resp, "write of POOL during core reset");
      note($sformatf("core reset at %0d, write response at %0d", core_assert_cycle, now));
      if (!core_reset_active) fail("the write did not overlap the core reset");
      tick(12);
      value = '0;
      value[1] = 1'b1;
      for (int p = 0; p < PORTS; p++)
        reg_check(status_addr(p), value, ~32'h24, $sformatf("STATUS of port %0d during core reset", p));
      for (int c = 0; c < COUNTERS; c++)
        for (int p = 0; p < 4; p++) reg_check(counter_addr(p, c), 0, '1, "counter during core reset");
      tick(4);
      rst_n_request = 1'b1;
      release_cycle = now + 1;
      id = read_submit(pool_addr(15), release_cycle);
      send(0, make_flit(0, 2), release_cycle, 1'b1);
      send_grant(1, 7, release_cycle, 1'b1);

      // Offer a flit to an enabled and a disabled port in each of the first twelve cycles, counted from the fifth on
      for (int i = 0; i < 12; i++) begin
        send(1, make_flit(1, 16 + i), release_cycle + i, 1'b1);
        send(15, make_flit(15, i), release_cycle + i, 1'b1);
      end
      read_wait(id, value);
      if (value[9:0] != 10'd200) fail($sformatf("POOL of port 15 reads %0d after core reset, expected 200", value[9:0]));
      wait_ready(16'h7FFF);
      check_counters(1);
      check_counters(15);
      note($sformatf("CNT_NOT_READY of ports 1 and 15 within %0d to %0d and %0d to %0d after the core reset",
                     count_min[1][CNT_NOT_READY], count_max[1][CNT_NOT_READY], count_min[15][CNT_NOT_READY],
                     count_max[15][CNT_NOT_READY]));
      tick(300);
      send(1, make_flit(1, 7));
      tick(40);
      expect_queue(1, 7, 1, "flit after a grant dropped at the end of core reset");
      send_grant(1, 7);
      tick(30);
      expect_queue(1, 7, 0, "flit after its grant");

      note("AXI4-Lite reset alone in mid-traffic");
      wait_axil_phase();
      axil_rst_n_request = 1'b0;
      tick(10);
      id = read_submit(ctrl_addr(0));
      wait_axil_phase();
      axil_rst_n_request = 1'b1;
      release_cycle = now + 1;
      send(2, make_flit(2, 4), release_cycle, 1'b1);
      send_grant(3, 5, release_cycle);
      read_wait(id, value);
      wait_drained('1);
      enable_ports(16'h7FFF);
      send(3, make_flit(3, 5));
      tick(40);
      expect_queue(3, 5, 0, "flit on the grant given at the end of AXI4-Lite reset");
      tick(200);

      for (int order = 2; order >= 0; order--) begin
        both_resets(order);
        enable_ports(16'h7FFF);
        tick(200);
      end
      finish_test();
    endtask

    // Drop both resets in one cycle with the registers away from their defaults, then release them in the given
    // order. They fall together just after an axil_clk edge, where the divider stops before its next edge.
    static task both_resets(int order);
      int early;
      note($sformatf("both resets together in mid-traffic, release order %0d", order));
      set_mask(15, 4'h4);
      set_limits(15, 64, 40, 10, 10, 3);
      wait_axil_phase();
      rst_n_request = 1'b0;
      axil_rst_n_request = 1'b0;
      tick(24);
      case (order)
        1: begin
          rst_n_request = 1'b1;
          tick(10);
          axil_rst_n_request = 1'b1;
        end
        2: begin
          axil_rst_n_request = 1'b1;
          early = read_submit(ctrl_addr(15));
          tick(10);
          rst_n_request = 1'b1;
        end
        default: begin
          rst_n_request = 1'b1;
          axil_rst_n_request = 1'b1;
        end
      endcase
      while (!cur_axil_rst_n || !cur_rst_n) tick();
      tick(12);
      if (order == 2) early_read(early);

      for (int p = 0; p < PORTS; p++)
        reg_check(ctrl_addr(p), {24'b0, default_mask(p), 4'b0}, '1, "CTRL after both resets");
      reg_check(pool_addr(15), DEFAULT_POOL, '1, "POOL after both resets");
      for (int v = 0; v < VLS; v++) reg_check(limit_addr(15, v), DEFAULT_LIMIT, '1, "LIMIT after both resets");
      for (int c = 0; c < COUNTERS; c++) reg_check(counter_addr(15, c), 0, '1, "counter after both resets");
    endtask

    static task test_errors();
      logic [31:0] data;
      int accepted;
      int base;
      power_on(0);
      set_limits(1, 192, 60, 60, 60, 60);
      enable_ports(16'hFFFB);
      set_scheduler('1, SCHED_OFF);

      note("flits without VL or pool credit");
      for (int i = 0; i < DEFAULT_LIMIT; i++) send(0, make_flit(0, 0));
      for (int i = 0; i < 180; i++) send(1, make_flit(1, i % 3));
      for (int i = 0; i < 12; i++) send(1, make_flit(1, 3));
      wait_sent();
      tick(10);
      send(0, make_flit(0, 4), 0, 1'b1);
      send(0, bad_data(make_flit(0, 8), 5), 0, 1'b1);
      send(1, make_flit(1, 3), 0, 1'b1);
      send(1, make_flit(1, 7), 0, 1'b1);
      wait_sent();
      tick(10);

      note("bad sideband parity before the credit check, ing_ready before both");
      send(0, bad_sideband(make_flit(0, 0)), 0, 1'b1);
      send(2, bad_sideband(make_flit(2, 0)), 0, 1'b1);
      send(2, make_flit(2, 1), 0, 1'b1);

      note("bad data parity is carried");
      send(3, bad_data(make_flit(3, 2), 0));
      send(3, bad_data(bad_data(make_flit(3, 2), 3), 7));
      send_grant(3, 2);
      send_grant(3, 2);

      note("bad sideband parity, then a flit while ing_ready is low");
      wait_sent();
      base = now + 4;
      send(5, bad_sideband(make_flit(5, 9)), base);
      send(5, make_flit(5, 9), base + 3, 1'b1);
      wait_sent();
      wait_ready(16'h0020);
      send(5, make_flit(5, 9));
      send_grant(5, 9);

      note("24 grants in a row to one empty queue, 15 held and the rest dropped");
      base = now + 4;
      for (int i = 0; i < 24; i++) send_grant(4, 6, base + i, 1'b1);
      for (int i = 0; i < 6; i++) send_grant(6, 10, 0);
      wait_sent();
      tick(10);
      accepted = pending[4][6];
      note($sformatf("port 4 queue 6 took %0d of 24 grants, gnt_ready 0x%04h", accepted, gnt_ready));
      if (accepted != GRANTS_HELD)
        fail($sformatf("port 4 queue 6 took %0d grants, expected %0d", accepted, GRANTS_HELD));
      reg_read(counter_addr(4, CNT_GRANT_DROP), data);
      if (data != 32'(24 - GRANTS_HELD))
        fail($sformatf("CNT_GRANT_DROP of port 4 reads %0d after 24 grants to one queue, expected %0d", data,
                       24 - GRANTS_HELD));
      for (int i = 0; i <= accepted; i++) send(4, make_flit(4, 6));
      for (int i = 0; i < 6; i++) send(6, make_flit(6, 10));
      wait_sent();
      tick(40);
      expect_queue(4, 6, 1, "after the pending grants were used");
      expect_queue(6, 10, 0, "after six grants");

      note("counter reads and clears, half of them with no strobe set");
      tick(10);
      for (int p = 0; p < 7; p++) check_counters(p);

      // Clear one counter of each port first, so that a clear that reaches another counter shows
      for (int p = 0; p < 7; p++) reg_write(counter_addr(p, p % COUNTERS), 32'h0, EXPECT_OKAY, 4'hF);
      tick(10);
      for (int p = 0; p < 7; p++) check_counters(p);
      for (int p = 0; p < 7; p++)
        for (int c = 0; c < COUNTERS; c++) reg_write(counter_addr(p, c), 32'h0, EXPECT_OKAY, c % 2 == 0 ? 4'hF : 4'h0);
      tick(10);
      for (int p = 0; p < 7; p++) check_counters(p);
      send(3, bad_data(make_flit(3, 2), 1));
      send_grant(3, 2);
      wait_sent();
      tick(20);
      check_counters(3);
      flit_after_parity_fall(9);
      mark_runs(8);
      finish_test();
    endtask

    // On seven empty ports from the first one given, three flits in a row with bad sideband parity on the pattern
    // 1 to 7 of their offer cycles. Bad flits in adjacent cycles make one run of up to three marked cycles, and
    // one between good flits a run of its own, after each of which the partner holds what the block has free.
    static task mark_runs(int first);
      logic [15:0] ports = 16'(7'h7F << first);
      int base;
      int p;
      int runs [7];
      int marks [7];
      int restarts [7];
      flit_t f;

      note($sformatf("runs of one to three flits with bad sideband parity on ports %0d to %0d", first, first + 6));
      wait_ready(ports);
      wait_drained(ports);
      tick(4);
      base = now + 4;
      for (int i = 0; i < 7; i++) begin
        p = first + i;
        marks[i] = mark_count[p];
        restarts[i] = restart_count[p];
        runs[i] = 0;
        for (int k = 0; k < 3; k++) begin
          f = make_flit(p, 4 * k + i % 4);
          if ((i + 1) & (1 << k)) begin
            if (k == 0 || ((i + 1) & (1 << (k - 1))) == 0) runs[i]++;
            f = bad_sideband(f);
          end
          send(p, f, base + k);
        end
      end
      wait_sent();
      tick(20);

      // Check the runs, then let the good flits leave
      for (int i = 0; i < 7; i++) begin
        p = first + i;
        if (mark_count[p] - marks[i] != runs[i] || restart_count[p] != restarts[i])
          fail($sformatf("port %0d: bad flits on pattern %03b gave %0d runs of marks and %0d restarts, expected %0d runs and none",
                         p, i + 1, mark_count[p] - marks[i], restart_count[p] - restarts[i], runs[i]));
        for (int q = 0; q < QUEUES; q++)
          for (int j = 0; j < expq[p][q].size(); j++) send_grant(p, q);
      end
      wait_sent();
      wait_drained(ports);
    endtask

    // On three empty ports from the first one given, a flit with bad sideband parity and a good flit 1, 2 and 3
    // cycles later. The first two good flits are accepted and the third meets the marked cycle. The partner gets
    // back the bad flit's credits and keeps the good ones' without a restart, so that when it then spends every
    // credit it holds, no flit may be dropped for want of credit.
    static task flit_after_parity_fall(int first);
      logic [15:0] ports = 16'(7 << first);
      logic [31:0] data;
      int base;
      int p;
      int waited;
      bit spent;
      int restarts [3];

      // Bad flit, then the good one on the last cycle that may still be accepted
      note($sformatf("bad sideband parity on ports %0d to %0d, a good flit 1 to 3 cycles later", first, first + 2));
      wait_ready(ports);
      wait_drained(ports);
      tick(4);
      base = now + 4;
      for (int i = 0; i < 3; i++) begin
        p = first + i;
        restarts[i] = restart_count[p];
        send(p, bad_sideband(make_flit(p, 2)), base);
        send(p, make_flit(p, 6), base + 1 + i, 1'b1);
      end
      wait_sent();
      tick(40);
      for (int i = 0; i < 3; i++) begin
        p = first + i;
        note($sformatf("port %0d: good flit %0d cycles after the bad one, %0d held, ing_ready %0b, %0d restarts",
                       p, 1 + i, held[p], ing_ready[p], restart_count[p] - restarts[i]));
        expect_queue(p, 6, i < 2 ? 1 : 0, "after a good flit beside a mark");
        if (restart_count[p] != restarts[i])
          fail($sformatf("port %0d restarted after bad sideband parity", p));
      end

      // Let the held flits leave, so their credits return to the partner's kept counts
      for (int i = 0; i < 3; i++)
        if (expq[first + i][6].size() > 0) send_grant(first + i, 6);
      wait_sent();
      wait_drained(ports);
      wait_ready(ports);
      tick(10);

      // Spend every partner credit on queues without a grant
      note($sformatf("ports %0d to %0d send on every credit the partner holds", first, first + 2));
      set_traffic(ports, TRAFFIC_FULL, 32'h0000_0F00);
      spent = 1'b0;
      waited = 0;
      while (!spent && waited < 800) begin
        tick();
        waited++;
        spent = 1'b1;
        for (int i = 0; i < 3; i++)
          if (pool_credit[first + i] > 0) spent = 1'b0;
      end
      set_traffic(ports, TRAFFIC_OFF);
      tick(20);
      for (int i = 0; i < 3; i++) begin
        p = first + i;
        reg_read(counter_addr(p, CNT_NO_CREDIT), data);
        if (data[15:0] != 0)
          fail($sformatf("port %0d: %0d flits sent on partner credits were dropped by admission (CNT_NO_CREDIT), %0d held against P %0d",
                         p, data[15:0], held[p], copied_pool[p]));
      end

      // Drain
      set_scheduler(ports, SCHED_DRAIN);
      wait_drained(ports);
      set_scheduler(ports, SCHED_OFF);
    endtask

    static function int vl_held(int p, int v);
      int total = 0;
      for (int q = v; q < QUEUES; q += VLS) total += expq[p][q].size();
      return total;
    endfunction

    // Flits of VLs 1 to 3 that left each port since the counts given
    static function void vl_window(int start [PORTS][VLS], output int carried [PORTS][VLS]);
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < VLS; v++) carried[p][v] = vl_out[p][v] - start[p][v];
    endfunction

    static task window_progress(int start [PORTS][VLS], int cycles, string what);
      int carried [PORTS][VLS];
      int total;
      for (int step = 0; step < cycles / 250; step++) begin
        tick(250);
        vl_window(start, carried);
        total = 0;
        for (int p = 0; p < PORTS; p++) total += carried[p][1] + carried[p][2] + carried[p][3];
        note($sformatf("%s: %0d flits of VLs 1 to 3 left the 16 ports in %0d cycles", what, total, 250 * (step + 1)));
      end
    endtask

    // One flit every two cycles on all 32 queues of every port, with VL 0 never granted, so that VL 0 fills to
    // its limit while VLs 1 to 3 carry about 500 flits per 1,000 cycles. Then one flit with bad sideband parity on
    // every port, which must cost one marked cycle and no restart, keep VLs 1 to 3 at their rate, and give every
    // credit back once VL 0 is granted and everything drains.
    static task test_sb_recovery();
      int t;
      int waited;
      bit full;
      string seen;
      logic [15:0] patterns [string];
      int errors_before;
      int restarts [PORTS];
      int start [PORTS][VLS];
      int rate_before [PORTS][VLS];
      int rate_after [PORTS][VLS];
      logic [15:0] ready_seen [8];
      logic [31:0] data;
      logic [31:0] status;
      int before_sum;
      int after_sum;
      int before_low = 1 << 30;
      int after_low = 1 << 30;
      int kept;
      int kept_low = 1 << 30;
      int kept_port = 0;
      int kept_vl = 0;
      bit slow;

      power_on(0);
      enable_ports('1);
      for (int p = 0; p < PORTS; p++) begin
        restarts[p] = restart_count[p];
        traffic_rotate[p] = 1'b1;
      end
      set_scheduler('1, SCHED_STATUS, GRANTS_HELD, 32'h1111_1111);
      set_traffic('1, TRAFFIC_RATE, '1, 1, 2);
      note("one flit in two cycles on all 32 queues of every port, VLs 1 to 3 granted, VL 0 not");

      // Wait for VL 0 to fill on every port
      full = 1'b0;
      waited = 0;
      while (!full && waited < 2000) begin
        tick();
        waited++;
        full = 1'b1;
        for (int p = 0; p < PORTS; p++)
          if (vl_held(p, 0) < DEFAULT_LIMIT) full = 1'b0;
      end
      if (!full) fail($sformatf("VL 0 did not fill to %0d flits on every port within %0d cycles", DEFAULT_LIMIT, waited));
      note($sformatf("VL 0 holds %0d flits on every port after %0d cycles", vl_held(0, 0), waited));
      tick(100);

      // Measure VLs 1 to 3 for 1,000 cycles before t
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < VLS; v++) start[p][v] = vl_out[p][v];
      window_progress(start, 1000, "before the bad flits");
      vl_window(start, rate_before);

      // Send one flit with bad sideband parity on every port in cycle t, on VLs 1 to 3 in turn
      // The corruption flips VL bit 0, so the block sees VL 1 as VL 0, which has no room left.
      t = now + 1;
      for (int p = 0; p < PORTS; p++) send(p, bad_sideband(make_flit(p, 4 * (p % 8) + 1 + p % 3)), t);
      note($sformatf("cycle %0d: one flit with bad sideband parity on every port", t));
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < VLS; v++) start[p][v] = vl_out[p][v];
      ready_seen[0] = ing_ready;
      for (int i = 1; i < 8; i++) begin
        tick();
        ready_seen[i] = ing_ready;
      end

      // Check that ing_ready is low in cycle t + 2 alone, with one line for the ports that show each pattern
      for (int p = 0; p < PORTS; p++) begin
        seen = "";
        for (int i = 0; i < 8; i++) seen = {seen, ready_seen[i][p] ? "1" : "0"};
        if (seen != "11101111") begin
          if (!patterns.exists(seen)) patterns[seen] = '0;
          patterns[seen][p] = 1'b1;
        end
      end
      foreach (patterns[pattern])
        fail($sformatf("ports 0x%04h: ing_ready %s in cycles %0d to %0d, expected low in cycle %0d alone",
                       patterns[pattern], pattern, t - 1, t + 6, t + 2));
      note($sformatf("ing_ready in cycles %0d to %0d: 0x%04h 0x%04h 0x%04h 0x%04h 0x%04h 0x%04h 0x%04h 0x%04h", t - 1,
                     t + 6, ready_seen[0], ready_seen[1], ready_seen[2], ready_seen[3], ready_seen[4], ready_seen[5],
                     ready_seen[6], ready_seen[7]));

      // Measure VLs 1 to 3 for 1,000 cycles from t
      window_progress(start, 1000 - 250, "after the bad flits");
      while (now < t + 999) tick();
      vl_window(start, rate_after);

      // Compare each VL of each port with its rate before t
      for (int p = 0; p < PORTS; p++) begin
        slow = 1'b0;
        before_sum = 0;
        after_sum = 0;
        for (int v = 1; v < VLS; v++) begin
          before_sum += rate_before[p][v];
          after_sum += rate_after[p][v];
          kept = rate_before[p][v] > 0 ? (rate_after[p][v] * 1000) / rate_before[p][v] : 0;
          if (kept < kept_low) begin
            kept_low = kept;
            kept_port = p;
            kept_vl = v;
          end
          if (rate_after[p][v] * 10 < rate_before[p][v] * 9 || rate_before[p][v] == 0) slow = 1'b1;
        end
        if (slow)
          fail($sformatf("port %0d: VLs 1 to 3 carried %0d %0d %0d flits in the 1,000 cycles from the bad flit against %0d %0d %0d before, at least 90%% each required",
                         p, rate_after[p][1], rate_after[p][2], rate_after[p][3], rate_before[p][1], rate_before[p][2],
                         rate_before[p][3]));
        if (before_sum < before_low) before_low = before_sum;
        if (after_sum < after_low) after_low = after_sum;
        note($sformatf("port %0d: VLs 1 to 3 carried %0d %0d %0d flits before and %0d %0d %0d after, VL 0 holds %0d",
                       p, rate_before[p][1], rate_before[p][2], rate_before[p][3], rate_after[p][1], rate_after[p][2],
                       rate_after[p][3], vl_held(p, 0)));
      end
      $display("FIGURE sb_recovery_vl13_before_per_1000 %0d", before_low);
      $display("FIGURE sb_recovery_vl13_after_per_1000 %0d", after_low);
      $display("FIGURE sb_recovery_kept_permille %0d", kept_low);
      note($sformatf("lowest share kept on port %0d VL %0d", kept_port, kept_vl));

      // Check that each bad flit was dropped and counted, and left VL 0 as it was
      for (int p = 0; p < PORTS; p++) begin
        reg_read(counter_addr(p, CNT_SB_PARITY), data);
        if (data != 32'd1) fail($sformatf("CNT_SB_PARITY of port %0d reads %0d, expected 1", p, data));
        if (vl_held(p, 0) != DEFAULT_LIMIT)
          fail($sformatf("port %0d holds %0d flits of VL 0, expected %0d", p, vl_held(p, 0), DEFAULT_LIMIT));
      end

      // Grant VL 0 and drain, then check that every credit came back without a restart
      note("VL 0 granted, every port drains");
      set_traffic('1, TRAFFIC_OFF);
      wait_sent();
      set_scheduler('1, SCHED_DRAIN);
      wait_drained('1);
      set_scheduler('1, SCHED_OFF);
      use_held_grants('1);
      tick(12);
      errors_before = errors;
      for (int p = 0; p < PORTS; p++) begin
        if (!ing_ready[p]) fail($sformatf("ing_ready port %0d low after the drain", p));
        if (restart_count[p] != restarts[p])
          fail($sformatf("port %0d: %0d restarts after the bad flit, so its credits were loaded again rather than kept",
                         p, restart_count[p] - restarts[p]));
        for (int v = 0; v < VLS; v++)
          if (vl_credit[p][v] != int'(reg_limit[p][v]))
            fail($sformatf("port %0d: partner holds %0d VL %0d credits after the drain, L is %0d", p, vl_credit[p][v], v,
                           reg_limit[p][v]));
        if (pool_credit[p] != int'(reg_pool[p]))
          fail($sformatf("port %0d: partner holds %0d pool credits after the drain, P is %0d", p, pool_credit[p],
                         reg_pool[p]));
      end
      if (errors == errors_before) note("every port holds L[v] and P again, with no restart since the bad flit");

      // Spend every credit with no grant, which fills each port to P only if the block's counts are the partner's
      note("every port sends on all its credits with no grant");
      set_traffic('1, TRAFFIC_FULL);
      waited = 0;
      full = 1'b0;
      while (!full && waited < 600) begin
        tick();
        waited++;
        full = 1'b1;
        for (int p = 0; p < PORTS; p++)
          if (pool_credit[p] > 0) full = 1'b0;
      end
      set_traffic('1, TRAFFIC_OFF);
      tick(20);
      for (int p = 0; p < PORTS; p++) begin
        reg_read(counter_addr(p, CNT_NO_CREDIT), data);
        reg_read(status_addr(p), status);
        if (data != 32'd0 || int'(status[25:16]) != int'(reg_pool[p]))
          fail($sformatf("port %0d: STATUS.HELD reads %0d after the partner spent its credits, P is %0d, CNT_NO_CREDIT reads %0d",
                         p, status[25:16], reg_pool[p], data));
      end
      finish_test();
    endtask

    static task test_registers();
      logic [31:0] value;
      logic [1:0] resp;
      int first;
      int second;
      logic [11:0] unmapped [12] = '{12'h004, 12'h100, 12'h3FC, 12'h40C, 12'h434, 12'h438, 12'h43C,
                                     12'h44C, 12'h7F4, 12'h800, 12'hA00, 12'hFFC};
      power_on(2);

      note("reset values");
      reg_check(12'h000, ID_VALUE, '1, "ID");
      for (int p = 0; p < PORTS; p++) begin
        reg_check(ctrl_addr(p), {24'b0, default_mask(p), 4'b0}, '1, "CTRL");
        reg_check(status_addr(p), 32'h0000_0012, ~32'h20, "STATUS");
        reg_check(pool_addr(p), DEFAULT_POOL, '1, "POOL");
        for (int v = 0; v < VLS; v++) reg_check(limit_addr(p, v), DEFAULT_LIMIT, '1, "LIMIT");
        check_counters(p);
      end
      note("every port stops after reset without a write");
      for (int p = 0; p < PORTS; p++) wait_stopped(p, 4);

      note("unmapped and read-only addresses");
      foreach (unmapped[i]) reg_check(unmapped[i], 32'h0, '1, "unmapped address");
      foreach (unmapped[i]) reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_write(12'h000, 32'h0);
      reg_write(status_addr(2), 32'hFFFF_FFFF);
      reg_check(12'h000, ID_VALUE, '1, "ID after a write");
      check_status(2);
      foreach (unmapped[i]) reg_check(unmapped[i], 32'h0, '1, "unmapped address after a write");
      for (int p = 0; p < 2; p++) begin
        reg_check(ctrl_addr(p), {24'b0, default_mask(p), 4'b0}, '1, "CTRL after unmapped writes");
        reg_check(pool_addr(p), DEFAULT_POOL, '1, "POOL after unmapped writes");
      end

      note("address bits 1:0 are ignored");
      reg_check(12'h003, ID_VALUE, '1, "ID at an unaligned address");
      for (int b = 1; b < 4; b++) reg_check(pool_addr(5) + 12'(b), DEFAULT_POOL, '1, "POOL at an unaligned address");
      reg_write(pool_addr(5) + 12'd3, 32'd200);
      reg_check(pool_addr(5), 32'd200, '1, "POOL written at an unaligned address");
      reg_write(pool_addr(5) + 12'd1, DEFAULT_POOL);

      note("byte strobes, with responses held off at random from here on");
      axi_backpressure = 1'b1;
      reg_write(pool_addr(3), 32'h0000_03FF, EXPECT_OKAY, 4'b0001);
      reg_check(pool_addr(3), (DEFAULT_POOL & 'h300) | 'hFF, '1, "POOL after a low-byte write");
      reg_write(pool_addr(3), 32'h0000_0200, EXPECT_OKAY, 4'b0010);
      reg_check(pool_addr(3), 32'h2FF, '1, "POOL after a second-byte write");
      reg_write(pool_addr(3), 32'hFFFF_FFFF, EXPECT_OKAY, 4'b1100);
      reg_check(pool_addr(3), 32'h2FF, '1, "POOL after an upper-half write");
      reg_write(limit_addr(3, 2), 32'h0000_0155, EXPECT_OKAY, 4'b0011);
      reg_check(limit_addr(3, 2), 32'h155, '1, "LIMIT after a two-byte write");
      reg_write(ctrl_addr(3), 32'h0000_FF31, EXPECT_OKAY, 4'b0010);
      reg_check(ctrl_addr(3), 32'hC0, '1, "CTRL after a write to its second byte");
      wait_stopped(3);
      reg_write(pool_addr(3), DEFAULT_POOL);
      reg_write(limit_addr(3, 2), DEFAULT_LIMIT);

      note("address and data in either order, write before read");
      first = write_submit(pool_addr(4), 32'd200, 4'hF, 2);
      write_wait(first, resp);
      reg_check(pool_addr(4), 32'd200, '1, "POOL written with data ahead of address");
      first = write_submit(pool_addr(4), 32'd210, 4'hF, -2);
      write_wait(first, resp);
      reg_check(pool_addr(4), 32'd210, '1, "POOL written with address ahead of data");
      first = write_submit(pool_addr(4), 32'd220);
      second = read_submit(pool_addr(4));
      read_wait(second, value);
      if (value[9:0] != 10'd220) fail($sformatf("read waiting with a write returned %0d, expected 220", value[9:0]));
      write_wait(first, resp);
      write_pipelined = 1'b1;
      first = write_submit(pool_addr(4), 32'd100);
      second = write_submit(pool_addr(4), 32'd150);
      write_wait(second, resp);
      write_pipelined = 1'b0;
      reg_check(pool_addr(4), 32'd150, '1, "POOL after two writes in a row");
      reg_write(pool_addr(4), DEFAULT_POOL);

      note("strobes and data taken at their handshake, with each payload inverted after it");
      invert_after_handshake = 1'b1;
      first = write_submit(pool_addr(4), 32'h0000_0355, 4'b0001, 2);
      write_wait(first, resp);
      reg_check(pool_addr(4), (DEFAULT_POOL & 'h300) | 'h55, '1, "POOL after a low-byte write with data ahead");
      first = write_submit(pool_addr(4), 32'h0000_02AA, 4'b0010, 3);
      write_wait(first, resp);
      reg_check(pool_addr(4), 32'h255, '1, "POOL after a second-byte write with data ahead");
      first = write_submit(limit_addr(4, 1), 32'h0000_0123, 4'b0011, -2);
      write_wait(first, resp);
      reg_check(limit_addr(4, 1), 32'h123, '1, "LIMIT after a write with address ahead");
      reg_write(pool_addr(4), DEFAULT_POOL);
      reg_write(limit_addr(4, 1), DEFAULT_LIMIT);
      invert_after_handshake = 1'b0;

      note("enable refused when a VL limit exceeds the pool");
      set_limits(6, 100, 101, 10, 10, 10);
      reg_write(ctrl_addr(6), 32'h31, EXPECT_SLVERR);
      note("a write answered here after a refused one in the same partition gets OKAY");
      reg_write(12'h180, 32'hFFFF_FFFF);
      reg_write(12'h980, 32'hFFFF_FFFF);
      check_status(6);
      note("enable refused when a reserve is below 1");
      set_limits(6, 192, 66, 63, 63, 63);
      check_status(6);
      reg_write(ctrl_addr(6), 32'h31, EXPECT_SLVERR);
      reg_write(limit_addr(6, 0), 32'd65);
      reg_write(ctrl_addr(6), 32'h31);
      reg_write(ctrl_addr(6), 32'h30);
      note("enable refused when the pool exceeds 128 a pair less 64");
      set_limits(6, 193, 48, 48, 48, 48);
      reg_write(ctrl_addr(6), 32'h31, EXPECT_SLVERR);
      reg_write(pool_addr(6), 32'd192);
      reg_write(ctrl_addr(6), 32'h11, EXPECT_SLVERR);
      set_limits(9, 65, 16, 16, 16, 16);
      reg_write(ctrl_addr(9), 32'h41, EXPECT_SLVERR);
      reg_write(pool_addr(9), 32'd64);
      reg_write(ctrl_addr(9), 32'h41);
      reg_write(ctrl_addr(9), 32'h40);
      set_mask(9, 4'hC);
      set_limits(9, DEFAULT_POOL, DEFAULT_LIMIT, DEFAULT_LIMIT, DEFAULT_LIMIT, DEFAULT_LIMIT);
      note("enable refused on a pair that the enabled partner port names");
      reg_write(ctrl_addr(7), 32'hC1);
      reg_write(ctrl_addr(6), 32'h71, EXPECT_SLVERR);
      reg_write(ctrl_addr(6), 32'h31);
      note("mask change and limit writes refused while enabled");
      reg_write(ctrl_addr(6), 32'h21, EXPECT_SLVERR);
      reg_write(pool_addr(6), 32'd200, EXPECT_SLVERR);
      reg_write(limit_addr(6, 1), 32'd10, EXPECT_SLVERR);
      check_status(6);
      reg_write(ctrl_addr(6), 32'h31);
      check_status(6);
      reg_check(pool_addr(6), 32'd192, '1, "POOL after a refused write");
      reg_check(limit_addr(6, 1), 32'd48, '1, "LIMIT after a refused write");
      note("writes with no strobe set are judged by the write rules");
      reg_write(pool_addr(6), 32'd100, EXPECT_SLVERR, 4'b0000);
      check_status(6);
      reg_write(ctrl_addr(6), 32'h0, EXPECT_OKAY, 4'b0000);
      check_status(6);
      note("clearing ENABLE in a write that changes MASK is refused");
      reg_write(ctrl_addr(6), 32'h20, EXPECT_SLVERR);
      check_status(6);

      note("enable refused on a pair in which the partner port holds flits");
      reg_write(ctrl_addr(7), 32'hC0);
      reg_write(ctrl_addr(6), 32'h30);
      set_mask(7, 4'h4);
      set_limits(7, 64, 16, 16, 16, 16);
      reg_write(ctrl_addr(7), 32'h41);
      wait_ready(16'h0080);
      for (int i = 0; i < 8; i++) send(7, make_flit(7, 0));
      wait_sent();
      tick(10);
      reg_write(ctrl_addr(7), 32'h40);
      reg_write(ctrl_addr(6), 32'h71, EXPECT_SLVERR);
      reg_write(ctrl_addr(6), 32'h31);
      note("mask change and limit writes refused while the port holds flits");
      reg_write(ctrl_addr(7), 32'h80, EXPECT_SLVERR);
      reg_write(pool_addr(7), 32'd100, EXPECT_SLVERR);
      reg_write(limit_addr(7, 0), 32'd10, EXPECT_SLVERR);
      check_status(7);
      for (int i = 0; i < 8; i++) send_grant(7, 0);
      wait_sent();
      wait_drained(16'h0080);
      tick(10);
      wait_stopped(7);
      reg_write(pool_addr(7), 32'd100);
      check_status(7);
      reg_write(pool_addr(7), 32'd64);
      reg_write(ctrl_addr(7), 32'h41);

      note("a limit write and an enable in a row are decided in order");
      write_pipelined = 1'b1;
      first = write_submit(limit_addr(8, 0), 32'd300);
      second = write_submit(ctrl_addr(8), 32'h31);
      write_wait(second, resp);
      check_response(EXPECT_SLVERR, resp, "enable after a limit above the pool");
      first = write_submit(limit_addr(8, 0), DEFAULT_LIMIT);
      second = write_submit(ctrl_addr(8), 32'h31);
      write_wait(second, resp);
      check_response(EXPECT_OKAY, resp, "enable after the limit was restored");
      write_pipelined = 1'b0;
      reg_write(limit_addr(8, 2), 32'd10, EXPECT_SLVERR);
      disable_then_enable_partner();
      for (int p = 0; p < PORTS; p++) begin
        reg_check(ctrl_addr(p), ctrl_value(p), '1, "CTRL at the end");
        reg_check(pool_addr(p), 32'(reg_pool[p]), '1, "POOL at the end");
      end
      enable_ports(16'hFE3F);
      set_scheduler('1, SCHED_STATUS, 2);
      set_traffic('1, TRAFFIC_RATE, '1, 1, 2);
      tick(200);
      finish_test();
    endtask

    // Disable port 0 and enable port 1 on the same pairs in back-to-back writes, with one port 0 flit offered
    // 4 to 14 cycles after the disable is accepted. While that flit is held, port 1's enable must be refused.
    static task disable_then_enable_partner();
      logic [1:0] resp;
      int disable_id;
      int enable_id;
      int accepted;
      int waited;
      bit entered;
      string outcome;
      bit backpressure = axi_backpressure;

      note("port 0 disabled and port 1 enabled on pairs 0 and 1 in back-to-back writes, a port 0 flit around the disable");
      axi_backpressure = 1'b0;
      set_mask(1, 4'h3);
      for (int offset = 4; offset <= 14; offset++) begin
        if (stopped_state(1, now + 8) != 1) wait_stopped(1);
        reg_write(ctrl_addr(0), 32'h31);
        wait_ready(16'h0001);
        tick(6);

        // Issue both writes at once and offer the flit relative to the disable's handshake
        write_pipelined = 1'b1;
        disable_id = write_submit(ctrl_addr(0), 32'h30);
        enable_id = write_submit(ctrl_addr(1), 32'h31);
        waited = 0;
        while (!write_accepted_flag[disable_id] && waited < 100) begin
          tick();
          waited++;
        end
        accepted = now;
        send(0, make_flit(0, 3), accepted + offset, 1'b1);
        write_wait(enable_id, resp);
        write_pipelined = 1'b0;
        entered = expq[0][3].size() > 0;
        if (entered) outcome = "accepted";
        else outcome = "dropped";
        note($sformatf("flit %0d cycles after the disable's handshake %s, enable of port 1 %s", offset, outcome,
                       resp_name(resp)));
        if (entered && resp == RESP_OKAY)
          fail($sformatf("port 1 enabled on pairs 0 and 1 while a port 0 flit offered %0d cycles after the disable's handshake was still entering",
                         offset));

        // Traffic on port 1 while port 0 sends its flit, in case both ports now share a bank
        if (resp == RESP_OKAY) begin
          wait_ready(16'h0002);
          set_scheduler(16'h0002, SCHED_STATUS, 4);
          set_traffic(16'h0002, TRAFFIC_FULL, '1);
          tick(20);
        end
        if (entered) send_grant(0, 3);
        tick(30);
        set_traffic(16'h0002, TRAFFIC_OFF);
        set_scheduler(16'h0003, SCHED_DRAIN);
        wait_drained(16'h0003);
        set_scheduler(16'h0003, SCHED_OFF);
        tick(20);

        // Port 1 takes the pairs once port 0 has stopped, then gives them back
        if (resp != RESP_OKAY) begin
          wait_stopped(0);
          reg_write(ctrl_addr(1), 32'h31);
        end
        reg_write(ctrl_addr(1), 32'h30);
      end
      set_mask(1, 4'hC);
      axi_backpressure = backpressure;
    endtask

    // Random configurations and events, repeatable from +seed
    static task random_limits(int p, int pool);
      int limit [VLS];
      int sum;
      bit good;
      good = 1'b0;
      while (!good) begin
        for (int v = 0; v < VLS; v++) limit[v] = urange(4, pool / 2);
        good = 1'b1;
        for (int v = 0; v < VLS; v++) begin
          sum = 0;
          for (int u = 0; u < VLS; u++)
            if (u != v) sum += limit[u];
          if (pool - sum < 1) good = 1'b0;
        end
      end
      set_limits(p, pool, limit[0], limit[1], limit[2], limit[3]);
    endtask

    static task test_random();
      int order;
      int split;
      int event_kind;
      int p;
      logic [3:0] low_mask;
      order = urange(0, 2);
      axi_backpressure = 1'b1;
      power_on(order);
      note($sformatf("random run, seed %0d", seed));
      for (int k = 0; k < 8; k++) begin
        split = urange(1, 3);
        low_mask = 4'((1 << split) - 1);
        set_mask(2*k, low_mask);
        set_mask(2*k + 1, ~low_mask);
        random_limits(2*k, urange(32, pool_cap(low_mask)));
        random_limits(2*k + 1, urange(32, pool_cap(~low_mask)));
      end
      enable_ports('1);
      for (p = 0; p < PORTS; p++) begin
        sched_skip_permille[p] = urange(0, 400);
        set_scheduler(16'(1 << p), SCHED_STATUS, urange(1, 11));
        case (urange(0, 3))
          0: set_traffic(16'(1 << p), TRAFFIC_FULL, rand32() | 32'h1);
          1: set_traffic(16'(1 << p), TRAFFIC_RATE, rand32() | 32'h1, 1, 2);
          2: set_traffic(16'(1 << p), TRAFFIC_RATE, rand32() | 32'h1, 2, 3);
          default: set_traffic(16'(1 << p), TRAFFIC_RATE, '1, 5, 6);
        endcase
      end
      for (int step = 0; step < 12; step++) begin
        tick(urange(100, 300));
        event_kind = urange(0, 5);
        p = urange(0, PORTS - 1);
        case (event_kind)
          0: begin
            note($sformatf("disable and enable port %0d", p));
            disable_ports(16'(1 << p));
            tick(urange(0, 60));
            enable_ports(16'(1 << p));
          end
          1: begin
            note($sformatf("bad sideband parity on port %0d", p));
            send(p, bad_sideband(make_flit(p, urange(0, 31))));
          end
          2: begin
            note($sformatf("bad data parity on port %0d", p));
            send(p, bad_data(make_flit(p, urange(0, 31)), urange(0, 7)));
          end
          3: begin
            note($sformatf("burst to one queue of port %0d", p));
            for (int i = 0; i < 20; i++) send(p, make_flit(p, 5));
          end
          4: begin
            note($sformatf("register reads of port %0d", p));
            reg_check(ctrl_addr(p), ctrl_value(p), '1, "CTRL");
            reg_check(pool_addr(p), 32'(reg_pool[p]), '1, "POOL");
            reg_write(pool_addr(p), 32'd16, EXPECT_SLVERR);
            for (int i = 0; i < 4; i++) check_status_live(urange(0, PORTS - 1));
          end
          default: begin
            if (step == 6) begin
              note("core reset");
              rst_n_request = 1'b0;
              tick(urange(10, 20));
              rst_n_request = 1'b1;
              wait_ready('1);
            end
          end
        endcase
      end
      finish_test();
    endtask

    // Engine: sample the cycle that ended, then plan the next one
    static function void step();
      int m;

      // Check the cycle that ended
      m = now;
      monitor_resets(m);
      if (monitors_on) begin
        monitor_egress(m);
        monitor_credits(m);
        resolve_grants(m);
        monitor_status(m);
        monitor_service(m);
      end
      monitor_ready(m);
      ready_2 = ready_1;
      ready_1 = ing_ready;
      valid_2 = valid_1;
      valid_1 = ing_valid;
      gnt_ready_1 = gnt_ready;
      if (axil_phase) axi_edge(1'b1);
      else if (divider_held) axi_edge(1'b0);

      // Plan the next cycle
      now = m + 1;
      if (now > watchdog_cycles) begin
        $display("BENCH FAIL watchdog: %0s did not finish within %0d cycles", test_name, watchdog_cycles);
        $finish;
      end
      if (rst_n_request != cur_rst_n) apply_core_reset();
      if (now == clear_at) begin
        clear_model();
        monitors_on = 1'b1;
      end

      d_ing_valid = '0;
      d_gnt_valid = '0;
      for (int p = 0; p < PORTS; p++) begin
        spent_vl[p][now & 31] = -1;
        drive_traffic(p);
        drive_grants(p);
      end
    endfunction

    // Main sequence
    static task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("watchdog=%d", watchdog_cycles));
      void'($value$plusargs("window=%d", window_cycles));
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      if (random_state == 0) random_state = 64'h1;
      registers_to_defaults();
      for (int p = 0; p < PORTS; p++) begin
        ctrl_inflight[p] = 0;
        stopped_known[p] = 1'b0;
        ctrl_decided[p] = -100;
        traffic_mode[p] = TRAFFIC_OFF;
        traffic_queues[p] = '1;
        rate_num[p] = 5;
        rate_den[p] = 6;
        sched_mode[p] = SCHED_OFF;
        sched_cap[p] = 2;
        sched_block[p] = '0;
        sched_rr[p] = 0;
        sched_skip_permille[p] = 0;
        traffic_rotate[p] = 1'b0;
        rotate_next[p] = 0;
        low_run[p] = 0;
        run_restart[p] = 1'b1;
        restart_count[p] = 0;
        mark_count[p] = 0;
        copied_mask[p] = default_mask(p);
        copied_pool[p] = 0;
        surplus_seen[p] = 1'b0;
        for (int v = 0; v < VLS; v++) copied_limit[p][v] = 0;
        for (int q = 0; q < QUEUES; q++) begin
          left_count[p][q] = 0;
          service_wait[p][q] = 0;
        end
        ready_grace[p] = 0;
        win_in[p] = 0;
        win_out[p] = 0;
        readout[p] = -1;
        for (int v = 0; v < VLS; v++) vl_out[p][v] = 0;
        for (int i = 0; i < 32; i++) begin
          held_history[p][i] = 0;
          ready_history[p][i] = 0;
          spent_vl[p][i] = -1;
          mark_cycle[p][i] = -1;
        end
      end
      for (int i = 0; i < 8; i++) begin
        qs_history[i] = '0;
        gnt_ready_history[i] = '0;
      end
      clear_model();
      $display("sorgue_ibuf_tb: test %0s, seed %0d, clock period %0.4f ns", test_name, seed, period_ns);
      case (test_name)
        "workload": test_workload();
        "one_queue": test_one_queue();
        "grant_first": test_grant_first();
        "fill_drain": test_fill_drain();
        "pool_split": test_pool_split();
        "collide": test_collide();
        "axil_reset": test_axil_reset();
        "credit_restart": test_credit_restart();
        "core_reset": test_core_reset();
        "errors": test_errors();
        "sb_recovery": test_sb_recovery();
        "registers": test_registers();
        "random": test_random();
        default: begin
          $display("BENCH FAIL unknown test %0s", test_name);
          $finish;
        end
      endcase
    endtask

  endclass

  // Drive inputs at the falling edge, so that none changes in the time step of a clock or axil_clk edge
  always @(negedge clk) begin
    rst_n <= cur_rst_n;
    axil_rst_n <= cur_axil_rst_n;
    ing_valid <= d_ing_valid;
    ing_flit <= d_ing_flit;
    gnt_valid <= d_gnt_valid;
    gnt_queue <= d_gnt_queue;
    axil_awvalid <= d_awvalid;
    axil_awaddr <= d_awaddr;
    axil_wvalid <= d_wvalid;
    axil_wdata <= d_wdata;
    axil_wstrb <= d_wstrb;
    axil_bready <= d_bready;
    axil_arvalid <= d_arvalid;
    axil_araddr <= d_araddr;
    axil_rready <= d_rready;
  end

  always @(posedge clk) bench::step();

  initial bench::run();

endmodule
