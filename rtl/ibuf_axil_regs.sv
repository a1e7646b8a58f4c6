// AXI4-Lite registers

module ibuf_axil_regs (
  input  logic axil_clk,
  input  logic axil_rst_sync_n,
  input  logic axil_live,

  // AXI4-Lite subordinate
  input  logic axil_awvalid,
  output logic axil_awready,
  // Address bits 1:0, data bits 31:10 and strobes 3:2 reach no register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic axil_wvalid,
  output logic axil_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axil_wdata,
  input  logic [3:0] axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic axil_bvalid,
  input  logic axil_bready,
  output logic [1:0] axil_bresp,
  input  logic axil_arvalid,
  output logic axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic axil_rvalid,
  input  logic axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,

  // Configuration to the partitions
  output logic [15:0] cfg_enable,
  output logic [63:0] cfg_mask,
  output logic [159:0] cfg_pool,
  output logic [639:0] cfg_limit,
  output logic [79:0] cfg_clear,

  // Status from the core clock copies
  input  logic [159:0] sts_held,
  input  logic [63:0] sts_pair_used,
  input  logic [1279:0] sts_count,
  input  logic [15:0] sts_link_error,
  input  logic [15:0] sts_ing_ready,
  input  logic [15:0] sts_gnt_ready
);

  localparam logic [31:0] ID_VALUE = 32'h4942_5546;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WRITE,
    ACCESS_BRESP,
    ACCESS_RRESP
  } access_t;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_CTRL,
    TARGET_POOL,
    TARGET_LIMIT,
    TARGET_COUNT
  } target_t;

  access_t state;

  logic aw_full;
  logic [9:0] aw_word;
  logic w_full;
  logic [9:0] w_data;
  logic [1:0] w_strb;
  logic ar_full;
  logic [9:0] ar_word;

  logic start_write;
  logic start_read;
  logic decide;

  target_t job_target;
  logic [3:0] job_port;
  logic [2:0] job_index;
  logic job_enable;
  logic [3:0] job_mask;
  logic [9:0] job_value;
  logic [1:0] wait_count;

  logic check_refuse;
  logic check_stopped;
  logic check_free;
  logic refuse;

  logic [15:0] enable;
  logic [15:0] refused;
  logic [15:0] drained;
  logic [15:0] stopped;
  logic [1:0] guard_count;
  logic [3:0] guard_port;
  logic bvalid;
  logic rvalid;

  // Map a word address to a writable register
  function automatic target_t write_target(input logic [1:0] region, input logic [3:0] offset);
    if (region != 2'b01) begin
      return TARGET_NONE;
    end
    case (offset)
      4'h0: return TARGET_CTRL;
      4'h2: return TARGET_POOL;
      4'h4, 4'h5, 4'h6, 4'h7: return TARGET_LIMIT;
      4'h8, 4'h9, 4'hA, 4'hB, 4'hC: return TARGET_COUNT;
      default: return TARGET_NONE;
    endcase
  endfunction

  // Accept one access at a time
  // Address and data are taken only while the engine is idle and no read waits, and a read address only
  // while no whole write waits, so a write is decided a fixed time after it is accepted and goes first.
  // Handshakes and port enables are masked until the domain has seen its reset, because its flops are
  // left at their power-up values while the divider is stopped.
  assign axil_awready = axil_live && state == ACCESS_IDLE && !aw_full && !ar_full;
  assign axil_wready = axil_live && state == ACCESS_IDLE && !w_full && !ar_full;
  assign axil_arready = axil_live && state == ACCESS_IDLE && !ar_full && !(aw_full && w_full);
  assign axil_bvalid = axil_live && bvalid;
  assign axil_rvalid = axil_live && rvalid;
  assign cfg_enable = axil_live ? enable : 16'd0;

  assign start_write = state == ACCESS_IDLE && aw_full && w_full;
  assign start_read = state == ACCESS_IDLE && ar_full && !(aw_full && w_full);
  assign decide = state == ACCESS_WRITE && wait_count == 2'd2;

  // Hold the channels
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (axil_awvalid && axil_awready) begin
        aw_full <= 1'b1;
      end else if (start_write) begin
        aw_full <= 1'b0;
      end
      if (axil_wvalid && axil_wready) begin
        w_full <= 1'b1;
      end else if (start_write) begin
        w_full <= 1'b0;
      end
      if (axil_arvalid && axil_arready) begin
        ar_full <= 1'b1;
      end else if (start_read) begin
        ar_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_awvalid && axil_awready) begin
      aw_word <= axil_awaddr[11:2];
    end
    if (axil_wvalid && axil_wready) begin
      w_data <= axil_wdata[9:0];
      w_strb <= axil_wstrb[1:0];
    end
    if (axil_arvalid && axil_arready) begin
      ar_word <= axil_araddr[11:2];
    end
  end

  // Step the engine
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      state <= ACCESS_IDLE;
      wait_count <= 2'd0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          wait_count <= 2'd0;
          if (start_write) begin
            state <= ACCESS_WRITE;
          end else if (start_read) begin
            state <= ACCESS_RRESP;
          end
        end
        ACCESS_WRITE: begin
          wait_count <= wait_count + 2'd1;
          if (decide) begin
            state <= ACCESS_BRESP;
          end
        end
        ACCESS_BRESP: begin
          if (axil_bready) begin
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          if (axil_rready) begin
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Merge the write data into the current value by byte strobes
  logic [3:0] aw_port;
  logic [9:0] current_value;

  assign aw_port = aw_word[7:4];
  assign current_value = aw_word[2] ? cfg_limit[40*aw_port + 10*aw_word[1:0] +: 10] : cfg_pool[10*aw_port +: 10];

  always_ff @(posedge axil_clk) begin
    if (start_write) begin
      job_target <= write_target(aw_word[9:8], aw_word[3:0]);
      job_port <= aw_port;
      job_index <= aw_word[2:0];
      job_enable <= w_strb[0] ? w_data[0] : enable[aw_port];
      job_mask <= w_strb[0] ? w_data[7:4] : cfg_mask[4*aw_port +: 4];
      job_value[7:0] <= w_strb[0] ? w_data[7:0] : current_value[7:0];
      job_value[9:8] <= w_strb[1] ? w_data[9:8] : current_value[9:8];
    end
  end

  // Check the register values of the port and its partner
  // Registers change only by this engine, so checks made in the first write cycles still hold when the
  // write is decided. Only the partition status is taken at the decision.
  logic [3:0] partner_port;
  logic [9:0] pool;
  logic [9:0] limit [4];
  logic [11:0] limit_sum;
  logic [11:0] limit_sum_q;
  logic [2:0] pair_count;
  logic own_enable;
  logic partner_overlap;
  logic limits_bad;
  logic pool_bad;
  logic mask_change;
  logic enabling;

  assign partner_port = {job_port[3:1], !job_port[0]};
  assign pool = cfg_pool[10*job_port +: 10];

  for (genvar v = 0; v < 4; v++) begin : gen_limit
    assign limit[v] = cfg_limit[40*job_port + 10*v +: 10];
  end

  assign limit_sum = {2'd0, limit[0]} + {2'd0, limit[1]} + {2'd0, limit[2]} + {2'd0, limit[3]};
  assign pair_count = {2'd0, job_mask[0]} + {2'd0, job_mask[1]} + {2'd0, job_mask[2]} + {2'd0, job_mask[3]};
  assign own_enable = enable[job_port];
  assign partner_overlap = enable[partner_port] && (cfg_mask[4*partner_port +: 4] & job_mask) != 4'd0;
  // Hold P one bank below its pairs, so the flits held never fill every bank but the one being read
  assign pool_bad = {1'b0, pool} + 11'd64 > {1'b0, pair_count, 7'd0};
  assign mask_change = job_mask != cfg_mask[4*job_port +: 4];
  assign enabling = job_enable && !own_enable;

  // Sum the limits in the first write cycle
  always_ff @(posedge axil_clk) begin
    if (state == ACCESS_WRITE && wait_count == 2'd0) begin
      limit_sum_q <= limit_sum;
    end
  end

  // Flag a limit above the pool or a reserve below one
  always_comb begin
    limits_bad = 1'b0;
    for (int v = 0; v < 4; v++) begin
      if (limit[v] > pool) begin
        limits_bad = 1'b1;
      end
      if ({2'd0, pool} + {2'd0, limit[v]} <= limit_sum_q) begin
        limits_bad = 1'b1;
      end
    end
  end

  // Register the checks in the second write cycle
  always_ff @(posedge axil_clk) begin
    if (state == ACCESS_WRITE && wait_count == 2'd1) begin
      check_refuse <= 1'b0;
      check_stopped <= 1'b0;
      check_free <= 1'b0;
      case (job_target)
        TARGET_CTRL: begin
          check_refuse <= (mask_change && own_enable) || (enabling && (limits_bad || pool_bad || partner_overlap));
          check_stopped <= mask_change;
          check_free <= enabling;
        end
        TARGET_POOL, TARGET_LIMIT: begin
          check_refuse <= own_enable;
          check_stopped <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Hold off the stop acknowledgement of a port just after a CTRL write to it
  // Status that the partition sent before it registered the write can reach the checks for two axil_clk
  // edges after the decision, so it is not trusted for three.
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      guard_count <= 2'd0;
      guard_port <= 4'd0;
    end else if (decide && !refuse && job_target == TARGET_CTRL) begin
      guard_count <= 2'd3;
      guard_port <= job_port;
    end else if (guard_count != 2'd0) begin
      guard_count <= guard_count - 2'd1;
    end
  end

  // Register which ports hold no flit and have their ingress closed
  always_ff @(posedge axil_clk) begin
    for (int p = 0; p < 16; p++) begin
      drained[p] <= sts_held[10*p +: 10] == 10'd0 && sts_pair_used[4*p +: 4] == 4'd0;
    end
  end

  // Acknowledge a stopped port: disabled, drained, and no CTRL write to it still in flight
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      stopped[p] = !enable[p] && drained[p] && !(guard_count != 2'd0 && guard_port == 4'(p));
    end
  end

  // Decide with the partition status
  // Until a port is acknowledged as stopped, its pairs count as used and it counts as holding flits.
  logic [3:0] partner_used;
  logic [3:0] partner_claim;

  assign partner_used = sts_pair_used[4*partner_port +: 4];
  assign partner_claim = stopped[partner_port] ? partner_used : partner_used | cfg_mask[4*partner_port +: 4];
  assign refuse = check_refuse || (check_stopped && !stopped[job_port]) || (check_free && (job_mask & partner_claim) != 4'd0);

  // Update the configuration
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      enable <= '0;
      cfg_mask <= {8{8'hC3}};
      cfg_pool <= {16{10'd192}};
      cfg_limit <= {64{10'd48}};
    end else if (decide && !refuse) begin
      case (job_target)
        TARGET_CTRL: begin
          enable[job_port] <= job_enable;
          cfg_mask[4*job_port +: 4] <= job_mask;
        end
        TARGET_POOL: begin
          cfg_pool[10*job_port +: 10] <= job_value;
        end
        TARGET_LIMIT: begin
          cfg_limit[40*job_port + 10*job_index[1:0] +: 10] <= job_value;
        end
        default: begin
        end
      endcase
    end
  end

  // Record the outcome of each checked write
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      refused <= '0;
    end else if (decide && (job_target == TARGET_CTRL || job_target == TARGET_POOL || job_target == TARGET_LIMIT)) begin
      refused[job_port] <= refuse;
    end
  end

  // Pulse a counter clear for one cycle
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      cfg_clear <= '0;
    end else begin
      cfg_clear <= '0;
      if (decide && job_target == TARGET_COUNT) begin
        cfg_clear[5*job_port + job_index] <= 1'b1;
      end
    end
  end

  // Answer writes
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
    end else if (decide) begin
      bvalid <= 1'b1;
      axil_bresp <= refuse ? RESP_SLVERR : RESP_OKAY;
    end else if (axil_bready) begin
      bvalid <= 1'b0;
    end
  end

  // Select the read data
  logic [3:0] ar_port;
  logic [9:0] ar_held;
  logic [79:0] ar_count;
  logic [31:0] status_word;
  logic [31:0] read_value;

  assign ar_port = ar_word[7:4];
  assign ar_held = sts_held[10*ar_port +: 10];
  assign ar_count = sts_count[80*ar_port +: 80];
  assign status_word = {6'd0, ar_held, 10'd0, stopped[ar_port], sts_gnt_ready[ar_port], sts_link_error[ar_port], refused[ar_port], ar_held == 10'd0, sts_ing_ready[ar_port]};

  always_comb begin
    read_value = '0;
    if (ar_word == 10'd0) begin
      read_value = ID_VALUE;
    end else if (ar_word[9:8] == 2'b01) begin
      case (ar_word[3:0])
        4'h0: read_value = {24'd0, cfg_mask[4*ar_port +: 4], 3'd0, enable[ar_port]};
        4'h1: read_value = status_word;
        4'h2: read_value = {22'd0, cfg_pool[10*ar_port +: 10]};
        4'h4, 4'h5, 4'h6, 4'h7: read_value = {22'd0, cfg_limit[40*ar_port + 10*ar_word[1:0] +: 10]};
        4'h8: read_value = {16'd0, ar_count[15:0]};
        4'h9: read_value = {16'd0, ar_count[31:16]};
        4'hA: read_value = {16'd0, ar_count[47:32]};
        4'hB: read_value = {16'd0, ar_count[63:48]};
        4'hC: read_value = {16'd0, ar_count[79:64]};
        default: read_value = '0;
      endcase
    end
  end

  // Answer reads
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      rvalid <= 1'b0;
      axil_rdata <= '0;
    end else if (start_read) begin
      rvalid <= 1'b1;
      axil_rdata <= read_value;
    end else if (axil_rready) begin
      rvalid <= 1'b0;
    end
  end

  assign axil_rresp = RESP_OKAY;

endmodule
