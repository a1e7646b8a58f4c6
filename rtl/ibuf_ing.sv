// Ingress of one port

module ibuf_ing
  import ibuf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_mode,

  // Ingress port
  input  logic                                ing_valid,
  input  logic [FLIT_W-1:0]                   ing_flit,
  output logic                                ing_ready,

  // Configuration
  input  logic                                enable,
  input  logic [NUM_PAIRS-1:0]                pair_mask,
  input  logic [CREDIT_W-1:0]                 pool_limit,
  input  logic [NUM_VLS-1:0][CREDIT_W-1:0]    vl_limit,

  // Copied mask and activity
  output logic [NUM_PAIRS-1:0]                active_mask,
  output logic                                live,

  // Credits returned and flits read out
  input  logic                                credit_valid,
  input  logic [VL_W-1:0]                     credit_vl,
  input  logic                                read_valid,

  // Admitted flit
  output logic                                request,
  output logic [QUEUE_W-1:0]                  request_queue,
  output logic [STORED_W-1:0]                 request_stored,
  output logic [DATA_W-1:0]                   write_data,

  // Events and status
  output logic                                drop_no_credit,
  output logic                                drop_sb_parity,
  output logic                                data_parity_error,
  output logic                                drop_not_ready,
  output logic [CREDIT_W-1:0]                 held
);

  logic                              flit_valid;
  logic [FLIT_W-1:0]                 flit;
  logic                              ready_last;
  logic                              ready_before;
  logic                              marked;
  logic [1:0]                        low_cycles;
  logic [NUM_VLS-1:0][CREDIT_W-1:0]  vl_used;
  logic [CREDIT_W-1:0]               pool_used;
  logic [NUM_VLS-1:0][CREDIT_W-1:0]  active_limit;
  logic [CREDIT_W-1:0]               active_pool;
  logic                              restart;

  logic [SB_W-1:0]                   sideband;
  logic [VL_W-1:0]                   vl;
  logic                              sideband_error;
  logic                              data_error;
  logic                              no_credit;
  logic                              data_clock;

  // Register the ingress port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit <= ing_flit;
  end

  // Keep the ready history: the flit in the input stage was offered one cycle after ready_before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_last <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      ready_last <= ing_ready;
      ready_before <= ready_last;
    end
  end

  // Check parity
  assign sideband = flit[DATA_W +: SB_W];
  assign vl = sideband[VL_W-1:0];
  assign sideband_error = ^{sideband[SB_PARITY_BIT], sideband[6:0]};

  always_comb begin
    data_error = 1'b0;
    for (int i = 0; i < DATA_W / 32; i++) begin
      data_error = data_error | (^{sideband[SB_DPAR_LSB + i], flit[32*i +: 32]});
    end
  end

  // Judge the flit in the order of the acceptance rules
  assign no_credit = (vl_used[vl] >= active_limit[vl]) | (pool_used >= active_pool);
  assign drop_not_ready = flit_valid & !ready_before;
  assign drop_sb_parity = flit_valid & ready_before & sideband_error;
  assign drop_no_credit = flit_valid & ready_before & !sideband_error & no_credit;
  assign request = flit_valid & ready_before & !sideband_error & !no_credit;
  assign data_parity_error = request & data_error;
  assign request_queue = sideband[QUEUE_W-1:0];
  assign request_stored = sideband[SB_W-1:QUEUE_W];

  // Count credits in use and flits held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vl_used <= '0;
      pool_used <= '0;
      held <= '0;
    end else begin
      for (int v = 0; v < NUM_VLS; v++) begin
        vl_used[v] <= vl_used[v] + CREDIT_W'(request & (vl == VL_W'(v))) - CREDIT_W'(credit_valid & (credit_vl == VL_W'(v)));
      end
      pool_used <= pool_used + CREDIT_W'(request) - CREDIT_W'(credit_valid);
      held <= held + CREDIT_W'(request) - CREDIT_W'(read_valid);
    end
  end

  // Count the low cycles since ing_ready was last high or the core left reset, up to three
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_cycles <= '0;
    end else if (ing_ready) begin
      low_cycles <= '0;
    end else if (low_cycles != 2'd3) begin
      low_cycles <= low_cycles + 2'd1;
    end
  end

  // Restart an empty enabled port after four low cycles
  assign restart = enable & (low_cycles == 2'd3) & !flit_valid & (held == '0) & (pool_used == '0);

  // Drop ing_ready for one cycle on bad sideband, or until a restart on disable
  // A mark keeps the counts and the copied registers, so the port comes back on the partner's own counts.
  // A disable during a mark turns its low time into a restart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_ready <= 1'b0;
      marked <= 1'b0;
    end else if (ing_ready || marked) begin
      ing_ready <= enable & !drop_sb_parity;
      marked <= enable & drop_sb_parity;
    end else begin
      ing_ready <= restart;
    end
  end

  // Copy the limits and mask at a restart's rise
  // The copy holds until the next restart, so every flit sent on the credits of that rise is judged and stored
  // by the values that the partner loaded, even when the registers are reset in mid-traffic. A run of marks
  // lasts at most three cycles, so restart, which needs four low cycles, never holds while the port is marked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_limit <= '0;
      active_pool <= '0;
      active_mask <= '0;
    end else if (!ing_ready && restart) begin
      active_limit <= vl_limit;
      active_pool <= pool_limit;
      active_mask <= pair_mask;
    end
  end

  // Flag a port that can still take a flit into its pairs
  // A flit that arrived while ing_ready was low is dropped, so it does not count. A marked port rises again
  // without a new copy, so it stays live.
  assign live = ing_ready | ready_last | (flit_valid & ready_before) | marked;

  // Stage the data for the bank write
  ibuf_clkgate u_data_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_mode),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data <= flit[DATA_W-1:0];
  end

endmodule
