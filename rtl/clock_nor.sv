module clock_nor (
  input  logic clk0,
  input  logic clk1,
  input  logic hold,
  output logic clk_out_n
);

  // the timer keeps one output slew per edge, the slowest of all input arcs, the held input's
  // too, so the buffer that drives hold moves the clock's slew and phase. The eco stage sizes it.
  NOR3x1_ASAP7_75t_L u_or (
    .A (hold),
    .B (clk0),
    .C (clk1),
    .Y (clk_out_n)
  );

endmodule
