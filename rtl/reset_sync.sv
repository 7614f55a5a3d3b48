module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  // scan bypass: the chain would otherwise clear its flops while shifting. A cell of its own
  // lets functional timing drop the path from arst_n, which test_mode holds off.
  clock_mux u_test_mux (
    .clk0    (stages[STAGES-1]),
    .clk1    (arst_n),
    .select  (test_mode),
    .clk_out (rst_n)
  );

endmodule
