// Credit return whose register the core reset leaves out
// Expected: reset: FAIL crd_valid

module ibuf_crd
  import ibuf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read_valid,
  input  logic [VL_W-1:0]  read_vl,
  output logic             crd_valid,
  output logic [VL_W-1:0]  crd_vl
);

  // Load on a read, or to end a credit
  always_ff @(posedge clk) begin
    if (read_valid || crd_valid) begin
      crd_valid <= read_valid;
      crd_vl <= read_vl;
    end
  end

endmodule
