// Credit return of one port

module ibuf_crd
  import ibuf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Flit read out of the buffer
  input  logic             read_valid,
  input  logic [VL_W-1:0]  read_vl,

  // Credit port
  output logic             crd_valid,
  output logic [VL_W-1:0]  crd_vl
);

  // Return one credit for each slot read out, tagged with its VL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_valid <= 1'b0;
      crd_vl <= '0;
    end else begin
      crd_valid <= read_valid;
      if (read_valid) begin
        crd_vl <= read_vl;
      end
    end
  end

endmodule
