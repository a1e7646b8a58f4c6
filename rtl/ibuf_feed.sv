// Feedthrough repeater

module ibuf_feed (
  input  logic in,
  output logic out
);

  BUFx16f_ASAP7_75t_R u_buf (
    .A (in),
    .Y (out)
  );

endmodule
