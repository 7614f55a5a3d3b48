module clock_nor (
  input  logic clk0,
  input  logic clk1,
  input  logic hold,
  output logic clk_out_n
);

  // The timer keeps one output slew per edge, the worst over every input arc, the held input's
  // too. On pin A the hold input's arc is no slower than the clocks', so it leaves their slew alone.
  NOR3x1_ASAP7_75t_L u_or (
    .A (hold),
    .B (clk0),
    .C (clk1),
    .Y (clk_out_n)
  );

endmodule
