module clock_root_mux (
  input  logic clk0_n,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;
  logic clk1_n;

  INVx2_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  // clk1 passes inverted and only while selected, and clk0_n must be held low then
  NOR2x1_ASAP7_75t_L u_scan (
    .A (clk1),
    .B (select_n),
    .Y (clk1_n)
  );

  NOR2x1_ASAP7_75t_L u_ao (
    .A (clk0_n),
    .B (clk1_n),
    .Y (clk_out)
  );

endmodule
