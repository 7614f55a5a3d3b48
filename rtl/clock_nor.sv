module clock_nor (
  input  logic clk0,
  input  logic clk1,
  input  logic hold,
  output logic clk_out_n
);

  NOR3x1_ASAP7_75t_L u_or (
    .A (clk0),
    .B (clk1),
    .C (hold),
    .Y (clk_out_n)
  );

endmodule
