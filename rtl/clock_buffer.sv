module clock_buffer (
  input  logic clk,
  output logic clk_out
);

  BUFx4_ASAP7_75t_L u_buffer (
    .A (clk),
    .Y (clk_out)
  );

endmodule
