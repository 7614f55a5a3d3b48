module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int LONGEST = 1200;
  localparam int PATTERN = 1500;
  localparam int CYCLES = LONGEST + PATTERN;
  localparam realtime SCAN_PERIOD = 10.0;

  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  capture_aligner dut (
    .pll_a(1'b0),
    .pll_b(1'b0),
    .scan_clk(scan_clk),
    .rx_clk(1'b0),
    .ts_clk(1'b0),
    .rst_n(1'b1),
    .rx_rst_n(1'b1),
    .ts_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cam_tdata(192'd0),
    .cam_tvalid(8'd0),
    .cam_tuser(8'd0),
    .cam_tlast(8'd0),
    .cam_tready(),
    .isp_clk(),
    .isp_tdata(),
    .isp_tvalid(),
    .isp_tready(1'b0),
    .isp_tlast(),
    .isp_tuser(),
    .isp_tdest(),
    .axi_awaddr(13'd0),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_bresp(),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_araddr(13'd0),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_rdata(),
    .axi_rresp(),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .axi_irq(),
    .axi_clk_out(),
    .ts_time(64'd0),
    .fsync()
  );

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // pattern in, and what comes out, one bit a cycle for each chain
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int expected_length [CHAINS];

  // The chain holds unknown values from the start, so a chain of L flops shows X at its
  // output for exactly L cycles and then the pattern sent L cycles earlier, complemented
  // when L is odd because every scan flop of the kit has an inverting output.
  function automatic bit pattern_arrives(int chain, int length, bit invert);
    for (int t = length; t < CYCLES; t++) begin
      if (seen[t][chain] !== (sent[t - length][chain] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    bit [31:0] lfsr;
    int failures;
    int shortest;
    int longest;

    for (int i = 0; i < CHAINS; i++) begin
      expected_length[i] = 0;
      void'($value$plusargs($sformatf("chain_length_%0d=%%d", i), expected_length[i]));
    end

    // Each cycle the output is read before the input changes, both at the falling edge,
    // so bit t goes in at rising edge t.
    lfsr = 32'hACE1_2B3D;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge scan_clk);
      seen[t] = scan_out;
      for (int i = 0; i < CHAINS; i++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[t][i] = lfsr[0];
      end
      scan_in = sent[t];
    end

    failures = 0;
    shortest = LONGEST;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int length;
      int found;
      bit invert;

      // length from the flush of unknown values
      length = 0;
      for (int t = CYCLES - 1; t >= 0; t--) begin
        if ($isunknown(seen[t][i])) begin
          length = t + 1;
          break;
        end
      end

      found = -1;
      if (length > 0 && length < LONGEST && pattern_arrives(i, length, length % 2)) begin
        found = length;
      end else begin
        for (int candidate = 1; candidate < LONGEST && found < 0; candidate++) begin
          if (pattern_arrives(i, candidate, candidate % 2) || pattern_arrives(i, candidate, !(candidate % 2))) begin
            found = candidate;
          end
        end
      end

      if (found < 0) begin
        $display("FAIL chain %0d: the pattern does not arrive at scan_out[%0d] (flush length %0d)", i, i, length);
        failures++;
        continue;
      end
      invert = seen[found][i] !== sent[0][i];
      if (invert != found % 2) begin
        $display("FAIL chain %0d: %0d flops but the pattern arrives %s", i, found,
                 invert ? "complemented" : "true");
        failures++;
      end
      if (expected_length[i] > 0 && found != expected_length[i]) begin
        $display("FAIL chain %0d: %0d flops, expected %0d", i, found, expected_length[i]);
        failures++;
      end
      if (expected_length[i] == 0) begin
        $display("FAIL chain %0d: no expected length given", i);
        failures++;
      end
      $display("chain %2d: %0d flops, pattern of %0d bits intact%s", i, found, CYCLES - found,
               invert ? ", complemented" : "");
      shortest = found < shortest ? found : shortest;
      longest = found > longest ? found : longest;
    end

    $display("FIGURE chain_shortest %0d", shortest);
    $display("FIGURE chain_longest %0d", longest);
    if (failures > 0) begin
      $display("SCAN FAIL (%0d failures)", failures);
      $error("scan shift check failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
