// Clock gate cell for the proof

// The proof never uses the gated clock, so the cell is only a gate.
module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
