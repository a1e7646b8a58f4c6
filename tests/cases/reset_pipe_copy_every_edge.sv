// Reset pipeline whose AXI reset copy loads on every core edge (bad input for the reset copy proof)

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
    if (1'b1) begin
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

endmodule
