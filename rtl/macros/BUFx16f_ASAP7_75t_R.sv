// Buffer cell, simulation model

module BUFx16f_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
