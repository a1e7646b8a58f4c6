// Partition configuration, counters and status

module ibuf_pair_csr
  import ibuf_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,

  // Configuration from the top
  input  logic [NUM_PORTS-1:0]                              cfg_enable,
  input  logic [NUM_PORTS*NUM_PAIRS-1:0]                    cfg_mask,
  input  logic [NUM_PORTS*CREDIT_W-1:0]                     cfg_pool,
  input  logic [NUM_PORTS*NUM_VLS*CREDIT_W-1:0]             cfg_limit,
  input  logic [NUM_PORTS*NUM_COUNTERS-1:0]                 cfg_clear,

  // Registered configuration
  output logic [NUM_PORTS-1:0]                              enable,
  output logic [NUM_PORTS-1:0][NUM_PAIRS-1:0]               pair_mask,
  output logic [NUM_PORTS-1:0][CREDIT_W-1:0]                pool_limit,
  output logic [NUM_PORTS-1:0][NUM_VLS-1:0][CREDIT_W-1:0]   vl_limit,

  // Events and status of the units
  input  logic [NUM_PORTS-1:0][NUM_COUNTERS-1:0]            event_count,
  input  logic [NUM_PORTS-1:0][CREDIT_W-1:0]                held,
  input  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0]               pair_taken,
  input  logic [NUM_PORTS-1:0]                              link_error,

  // Status to the top
  output logic [NUM_PORTS*CREDIT_W-1:0]                     sts_held,
  output logic [NUM_PORTS*NUM_PAIRS-1:0]                    sts_pair_used,
  output logic [NUM_PORTS*NUM_COUNTERS*COUNT_W-1:0]         sts_count,
  output logic [NUM_PORTS-1:0]                              sts_link_error
);

  logic [NUM_PORTS*NUM_COUNTERS-1:0]                        clear;
  logic [NUM_PORTS*NUM_COUNTERS-1:0]                        clear_last;
  logic [NUM_PORTS*NUM_COUNTERS-1:0][COUNT_W-1:0]           counter;

  // Register the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
      pair_mask <= '0;
      pool_limit <= '0;
      vl_limit <= '0;
      clear <= '0;
      clear_last <= '0;
    end else begin
      enable <= cfg_enable;
      pair_mask <= cfg_mask;
      pool_limit <= cfg_pool;
      vl_limit <= cfg_limit;
      clear <= cfg_clear;
      clear_last <= clear;
    end
  end

  // Count events, saturating, and clear once on the rising edge of a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < NUM_PORTS * NUM_COUNTERS; i++) begin
        if (clear[i] && !clear_last[i]) begin
          counter[i] <= '0;
        end else if (event_count[i / NUM_COUNTERS][i % NUM_COUNTERS] && !(&counter[i])) begin
          counter[i] <= counter[i] + 1'b1;
        end
      end
    end
  end

  assign sts_count = counter;

  // Register the status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_held <= '0;
      sts_pair_used <= '0;
      sts_link_error <= '0;
    end else begin
      sts_held <= held;
      sts_pair_used <= pair_taken;
      sts_link_error <= sts_link_error | link_error;
    end
  end

endmodule
