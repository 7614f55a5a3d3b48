module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] mem [0:2047];
  string       path;

  function automatic bit in_scope(string name, string scope);
    if (scope.len() == 0) begin
      return 1'b1;
    end
    for (int i = 0; i + scope.len() <= name.len(); i++) begin
      if (name.substr(i, i + scope.len() - 1) == scope) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
  end

  // a write replaces the word and leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (sram_fault_pkg::flip_armed && addr_in == sram_fault_pkg::flip_address[10:0]
            && in_scope(path, sram_fault_pkg::flip_scope)) begin
          mem[addr_in] <= wd_in ^ (39'd1 << sram_fault_pkg::flip_bit);
          sram_fault_pkg::flip_armed = 1'b0;
          sram_fault_pkg::flip_count = sram_fault_pkg::flip_count + 1;
        end else begin
          mem[addr_in] <= wd_in;
        end
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
