// Reset copy proof

module reset_copy_proof (
  input logic clk,
  input logic axil_phase,
  input logic rst_n,
  input logic axil_rst_n
);

  logic core_rst_n;
  logic axil_rst_core_n;
  logic axil_rst_sync_n;
  logic axil_live;
  logic past_valid = 1'b0;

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

  // Mark the first cycle, which has no past
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // Prove that the core copy of the AXI reset loads only at axil_clk edges, or during a core reset
  always_ff @(posedge clk) begin
    if (past_valid && axil_rst_core_n != $past(axil_rst_core_n)) begin
      copy_at_axil_edges: assert ($past(axil_phase) || !$past(core_rst_n));
    end
  end

endmodule
