// Status copies on the core clock

module ibuf_status_copy (
  input  logic clk,
  input  logic [159:0] pair_held,
  input  logic [63:0] pair_used,
  input  logic [1279:0] pair_count,
  input  logic [15:0] pair_link_error,
  input  logic [15:0] pair_ing_ready,
  input  logic [15:0] pair_gnt_ready,
  output logic [159:0] sts_held,
  output logic [63:0] sts_pair_used,
  output logic [1279:0] sts_count,
  output logic [15:0] sts_link_error,
  output logic [15:0] sts_ing_ready,
  output logic [15:0] sts_gnt_ready
);

  // Register the partition status near the read mux
  // A read samples these at the next axil_clk edge, which can be one core cycle after they change.
  always_ff @(posedge clk) begin
    sts_held <= pair_held;
    sts_pair_used <= pair_used;
    sts_count <= pair_count;
    sts_link_error <= pair_link_error;
    sts_ing_ready <= pair_ing_ready;
    sts_gnt_ready <= pair_gnt_ready;
  end

endmodule
