// Egress retiming

module ibuf_egress_retime (
  input  logic clk,
  input  logic core_rst_n,
  input  logic [15:0] pair_valid,
  input  logic [4351:0] pair_flit,
  output logic [15:0] egr_valid,
  output logic [4351:0] egr_flit
);

  // Register the valid bits, cleared by the core reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      egr_valid <= '0;
    end else begin
      egr_valid <= pair_valid;
    end
  end

  // Register the flits
  always_ff @(posedge clk) begin
    egr_flit <= pair_flit;
  end

endmodule
