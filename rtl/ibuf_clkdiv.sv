// AXI4-Lite clock divider

module ibuf_clkdiv (
  input  logic clk,
  input  logic core_rst_n,
  input  logic axil_rst_core_n,
  input  logic scan_mode,
  output logic axil_clk,
  output logic axil_phase
);

  logic stop;
  logic phase;

  // Toggle on every core cycle, held at zero while both resets are low
  assign stop = !core_rst_n && !axil_rst_core_n;

  always_ff @(posedge clk) begin
    if (stop) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign axil_phase = phase;

  // Pass the core edge that ends each cycle with the phase high
  ibuf_clkgate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_mode),
    .gated_clk   (axil_clk)
  );

endmodule
