// Partition registers, write rules and counters

module ibuf_pair_csr
  import ibuf_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              reg_rst_n,

  // Register bus from the top
  // Data bits 31:10 and strobes 3:2 reach no register field, so they are not registered.
  input  logic                                              cfg_request,
  input  logic                                              cfg_write,
  input  logic                                              cfg_port,
  input  logic [3:0]                                        cfg_offset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CREDIT_W-1:0]                               cfg_wdata,
  input  logic [1:0]                                        cfg_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                              sts_done,
  output logic                                              sts_error,
  output logic [31:0]                                       sts_rdata,

  // Registers of the ports
  output logic [NUM_PORTS-1:0]                              enable,
  output logic [NUM_PORTS-1:0][NUM_PAIRS-1:0]               pair_mask,
  output logic [NUM_PORTS-1:0][CREDIT_W-1:0]                pool_limit,
  output logic [NUM_PORTS-1:0][NUM_VLS-1:0][CREDIT_W-1:0]   vl_limit,

  // Events and state of the units
  input  logic [NUM_PORTS-1:0][NUM_COUNTERS-1:0]            event_count,
  input  logic [NUM_PORTS-1:0][CREDIT_W-1:0]                held,
  input  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0]               pair_taken,
  input  logic [NUM_PORTS-1:0]                              live,
  input  logic [NUM_PORTS-1:0]                              link_error,
  input  logic [NUM_PORTS-1:0]                              ing_ready,
  input  logic [NUM_PORTS-1:0]                              gnt_ready
);

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_CTRL,
    TARGET_STATUS,
    TARGET_POOL,
    TARGET_LIMIT,
    TARGET_COUNT
  } target_t;

  logic                                                     request_in;
  logic                                                     write_in;
  logic                                                     port_in;
  logic [3:0]                                               offset_in;
  logic [CREDIT_W-1:0]                                      wdata_in;
  logic [1:0]                                               wstrb_in;
  logic                                                     request_seen;
  logic                                                     start;

  logic                                                     job_valid;
  logic                                                     job_write;
  logic                                                     job_port;
  logic [2:0]                                               job_offset;
  target_t                                                  job_target;
  logic                                                     job_enable;
  logic                                                     job_limit_fault;
  logic [NUM_PAIRS-1:0]                                     job_mask;
  logic [CREDIT_W-1:0]                                      job_value;

  logic [NUM_PORTS-1:0]                                     refused;
  logic [NUM_PORTS-1:0]                                     link_flag;
  logic [NUM_PORTS-1:0]                                     stopped;
  logic [NUM_PORTS-1:0][NUM_COUNTERS-1:0][COUNT_W-1:0]      counter;

  // Map a word of the port's block to its register
  function automatic target_t word_target(input logic [3:0] offset);
    if (offset == WORD_CTRL) begin
      return TARGET_CTRL;
    end
    if (offset == WORD_STATUS) begin
      return TARGET_STATUS;
    end
    if (offset == WORD_POOL) begin
      return TARGET_POOL;
    end
    if (offset >= WORD_LIMIT && offset < WORD_LIMIT + 4'(NUM_VLS)) begin
      return TARGET_LIMIT;
    end
    if (offset >= WORD_COUNT && offset < WORD_COUNT + 4'(NUM_COUNTERS)) begin
      return TARGET_COUNT;
    end
    return TARGET_NONE;
  endfunction

  // Register the bus at the boundary
  always_ff @(posedge clk) begin
    request_in <= cfg_request;
    write_in <= cfg_write;
    port_in <= cfg_port;
    offset_in <= cfg_offset;
    wdata_in <= cfg_wdata;
    wstrb_in <= cfg_wstrb;
  end

  // Take each request once, when its toggle changes
  // The relay holds a request for whole axil_clk cycles, so a level would be seen twice.
  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_in;
    end
  end

  assign start = request_in != request_seen;

  // Flag limits of the port that refuse an enable: a limit above the pool, or a reserve below one
  logic [CREDIT_W+1:0] limit_sum;
  logic                limit_fault;

  always_comb begin
    limit_sum = '0;
    for (int v = 0; v < NUM_VLS; v++) begin
      limit_sum = limit_sum + (CREDIT_W+2)'(vl_limit[port_in][v]);
    end
    limit_fault = 1'b0;
    for (int v = 0; v < NUM_VLS; v++) begin
      if (vl_limit[port_in][v] > pool_limit[port_in]
          || (CREDIT_W+2)'(pool_limit[port_in]) + (CREDIT_W+2)'(vl_limit[port_in][v]) <= limit_sum) begin
        limit_fault = 1'b1;
      end
    end
  end

  // Merge the write data into the current value by byte strobes
  logic [CREDIT_W-1:0] current_value;

  assign current_value = offset_in[2] ? vl_limit[port_in][offset_in[1:0]] : pool_limit[port_in];

  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      job_write <= write_in;
      job_port <= port_in;
      job_offset <= offset_in[2:0];
      job_target <= word_target(offset_in);
      job_enable <= wstrb_in[0] ? wdata_in[0] : enable[port_in];
      job_limit_fault <= limit_fault;
      job_mask <= wstrb_in[0] ? wdata_in[7:4] : pair_mask[port_in];
      job_value[7:0] <= wstrb_in[0] ? wdata_in[7:0] : current_value[7:0];
      job_value[9:8] <= wstrb_in[1] ? wdata_in[9:8] : current_value[9:8];
    end
  end

  // Find the stopped ports: disabled, ingress closed with no flit left to judge, no flit held
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      stopped[p] = !enable[p] && !live[p] && held[p] == '0;
    end
  end

  // Decide the write from the state of this cycle
  // Until the other port is stopped, its MASK pairs count as taken on top of those it holds or can still
  // receive into.
  logic                 own;
  logic                 partner;
  logic [2:0]           pair_count;
  logic                 pool_bad;
  logic [NUM_PAIRS-1:0] partner_claim;
  logic                 enabling;
  logic                 mask_change;
  logic                 refuse;

  assign own = job_port;
  assign partner = !job_port;
  assign pair_count = 3'(job_mask[0]) + 3'(job_mask[1]) + 3'(job_mask[2]) + 3'(job_mask[3]);
  // Hold P one bank below its pairs, so the flits held never fill every bank but the one being read
  assign pool_bad = {1'b0, pool_limit[own]} + 11'd64 > {1'b0, pair_count, 7'd0};
  assign partner_claim = stopped[partner] ? pair_taken[partner] : pair_taken[partner] | pair_mask[partner];
  assign enabling = job_enable && !enable[own];
  assign mask_change = job_mask != pair_mask[own];

  always_comb begin
    refuse = 1'b0;
    if (job_write) begin
      case (job_target)
        TARGET_CTRL: begin
          refuse = (mask_change && !stopped[own])
                || (enabling && (job_limit_fault || pool_bad || (job_mask & partner_claim) != '0));
        end
        TARGET_POOL, TARGET_LIMIT: begin
          refuse = !stopped[own];
        end
        default: begin
        end
      endcase
    end
  end

  // Update the registers
  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      enable <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        pair_mask[p] <= p[0] ? 4'hC : 4'h3;
        pool_limit[p] <= CREDIT_W'(DEFAULT_POOL);
        for (int v = 0; v < NUM_VLS; v++) begin
          vl_limit[p][v] <= CREDIT_W'(DEFAULT_LIMIT);
        end
      end
      refused <= '0;
    end else if (job_valid && job_write) begin
      case (job_target)
        TARGET_CTRL: begin
          if (!refuse) begin
            enable[own] <= job_enable;
            pair_mask[own] <= job_mask;
          end
          refused[own] <= refuse;
        end
        TARGET_POOL: begin
          if (!refuse) begin
            pool_limit[own] <= job_value;
          end
          refused[own] <= refuse;
        end
        TARGET_LIMIT: begin
          if (!refuse) begin
            vl_limit[own][job_offset[1:0]] <= job_value;
          end
          refused[own] <= refuse;
        end
        default: begin
        end
      endcase
    end
  end

  // Count events, saturating, and clear a counter at the decision of a write to it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int c = 0; c < NUM_COUNTERS; c++) begin
          if (job_valid && job_write && job_target == TARGET_COUNT && own == 1'(p) && job_offset[2:0] == 3'(c)) begin
            counter[p][c] <= '0;
          end else if (event_count[p][c] && !(&counter[p][c])) begin
            counter[p][c] <= counter[p][c] + 1'b1;
          end
        end
      end
    end
  end

  // Keep link errors until a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_flag <= '0;
    end else begin
      link_flag <= link_flag | link_error;
    end
  end

  // Select the read data
  logic [31:0] status_word;
  logic [COUNT_W-1:0] count_value;
  logic [31:0] read_value;

  assign status_word = {6'd0, held[own], 10'd0, stopped[own], gnt_ready[own], link_flag[own], refused[own],
                        held[own] == '0, ing_ready[own]};

  always_comb begin
    count_value = '0;
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      if (job_offset[2:0] == 3'(c)) begin
        count_value = counter[own][c];
      end
    end
  end

  always_comb begin
    case (job_target)
      TARGET_CTRL: read_value = {24'd0, pair_mask[own], 3'd0, enable[own]};
      TARGET_STATUS: read_value = status_word;
      TARGET_POOL: read_value = {22'd0, pool_limit[own]};
      TARGET_LIMIT: read_value = {22'd0, vl_limit[own][job_offset[1:0]]};
      TARGET_COUNT: read_value = {16'd0, count_value};
      default: read_value = '0;
    endcase
  end

  // Answer at the decision, and hold the answer until the next one
  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      sts_done <= 1'b0;
    end else if (job_valid) begin
      sts_done <= !sts_done;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      sts_error <= refuse;
      sts_rdata <= job_write ? '0 : read_value;
    end
  end

endmodule
