// Reset pipeline whose AXI reset copy loads at every core edge of a core reset (bad input for the reset copy proof)

module ibuf_reset_pipe (
  input  logic clk,
  input  logic axil_clk,
  input  logic axil_phase,
  input  logic rst_n,
  input  logic axil_rst_n,
  output logic core_rst_n,
  output logic axil_rst_core_n,
  output logic axil_rst_sync_n,
  output logic axil_live
);

  logic core_rst_first_n;
  logic both_low;
  logic restart_hold;

  // Register the core reset twice
  always_ff @(posedge clk) begin
    core_rst_first_n <= rst_n;
    core_rst_n <= core_rst_first_n;
  end

  // Sample the AXI reset on the core clock
  // The port changes just after axil_clk edges, so the flop loads only at those edges and the path is
  // timed over two core cycles. During a core reset the divider may stop, so the flop then loads on every
  // edge to keep both resets known at power-on.
  always_ff @(posedge clk) begin
    if (axil_phase || !core_rst_n) begin
      axil_rst_core_n <= axil_rst_n;
    end
  end

  // Hold the AXI domain in reset across its first edge after the divider restarts
  // Without it, an AXI reset that ends first at power-on would never be seen by an axil_clk edge.
  assign both_low = !core_rst_n && !axil_rst_core_n;

  always_ff @(posedge clk) begin
    if (both_low) begin
      restart_hold <= 1'b1;
    end else if (axil_phase) begin
      restart_hold <= 1'b0;
    end
  end

  // Register the AXI reset in its own domain
  always_ff @(posedge axil_clk) begin
    axil_rst_sync_n <= axil_rst_core_n && !restart_hold;
  end

  // Mark the AXI domain out of reset
  // The hold term is known from power-on, when the domain's own flops are not, and it changes only at an
  // axil_clk edge or while the divider is stopped, so its paths to the AXI4-Lite ports have two core cycles.
  assign axil_live = axil_rst_sync_n && !restart_hold;

  // Arm the checks at the first edge with both resets low
  // Both registers load known values at that edge, which every power-on has. Before it, a gate-level run holds
  // random states and a four-state run unknown ones, which a comparison with the cycle before would judge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (both_low) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the two-cycle paths
  // The constraints time the hold term's paths and the port's path into the core register over two core
  // cycles, which holds only while both load at axil_clk edges or with the divider stopped.
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      hold_at_axil_edges: assert (restart_hold == $past(restart_hold) || $past(axil_phase || both_low));
      core_copy_at_axil_edges: assert (axil_rst_core_n == $past(axil_rst_core_n) || $past(axil_phase || !core_rst_n));
    end
  end

endmodule
