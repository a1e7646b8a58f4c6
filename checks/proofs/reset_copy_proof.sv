// Reset copy proof

module reset_copy_proof (
  input logic clk,
  input logic rst_n,
  input logic axil_rst_n
);

  logic core_rst_n;
  logic axil_rst_core_n;
  logic axil_rst_sync_n;
  logic axil_live;
  logic axil_clk;
  logic axil_phase;
  logic past_valid = 1'b0;
  logic armed = 1'b0;

  ibuf_reset_pipe u_pipe (
    .clk             (clk),
    .axil_clk        (clk),
    .axil_phase      (axil_phase),
    .rst_n           (rst_n),
    .axil_rst_n      (axil_rst_n),
    .core_rst_n      (core_rst_n),
    .axil_rst_core_n (axil_rst_core_n),
    .axil_rst_sync_n (axil_rst_sync_n),
    .axil_live       (axil_live)
  );

  ibuf_clkdiv u_clkdiv (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .axil_rst_core_n (axil_rst_core_n),
    .scan_mode       (1'b0),
    .axil_clk        (axil_clk),
    .axil_phase      (axil_phase)
  );

  // Mark the first cycle, which has no past
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // Arm at the first edge with both resets low, which every power-on has
  always_ff @(posedge clk) begin
    if (!core_rst_n && !axil_rst_core_n) begin
      armed <= 1'b1;
    end
  end

  // Prove that the copy of the AXI reset changes only at axil_clk edges
  always_ff @(posedge clk) begin
    if (past_valid && $past(armed) && axil_rst_core_n != $past(axil_rst_core_n)) begin
      copy_at_axil_edges: assert ($past(axil_phase));
    end
  end

  // Prove that the port sample decides the copy only in the core cycle after an axil_clk edge
  always_ff @(posedge clk) begin
    if (past_valid && armed && !axil_phase && !core_rst_n && axil_rst_core_n) begin
      port_sample_after_axil_edges: assert ($past(axil_phase));
    end
  end

  // Prove that a stopped divider stays stopped until the core reset ends
  always_ff @(posedge clk) begin
    if (past_valid && armed && $past(!core_rst_n && !axil_rst_core_n && !axil_phase)) begin
      stopped_until_core_reset_ends: assert (!axil_phase && !axil_rst_core_n);
    end
  end

endmodule
