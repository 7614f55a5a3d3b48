module core_axi_edge_check
  import ca_tb_pkg::*;
(
  input logic        core_clk,
  input logic        axi_phase,
  input logic        axi_rst_n,
  input logic [31:0] core_read_word,
  input logic [31:0] core_read_high,
  input logic [4:0]  core_irq_copy,
  input logic        core_merger_busy,
  input logic [7:0]  core_store_bank,
  input logic        store_rd_done,
  input logic [63:0] store_rd_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REGISTERS = 7;

  string names [REGISTERS] = '{
    "u_axi_regs.core_read_word",
    "u_axi_regs.core_read_high",
    "u_axi_regs.core_irq_copy",
    "u_axi_regs.core_merger_busy",
    "u_axi_regs.core_store_bank",
    "u_embedded_store.store_rd_done",
    "u_embedded_store.store_rd_data"
  };

  logic [63:0] value [REGISTERS];
  logic [63:0] previous [REGISTERS];
  bit          reset_seen = 0;
  bit          shared = 0;
  realtime     edge_time = 0;

  always_comb begin
    value[0] = 64'(core_read_word);
    value[1] = 64'(core_read_high);
    value[2] = 64'(core_irq_copy);
    value[3] = 64'(core_merger_busy);
    value[4] = 64'(core_store_bank);
    value[5] = 64'(store_rd_done);
    value[6] = store_rd_data;
  end

  // The registers and the divider still hold their old values here. The divider is low before
  // exactly those core_clk edges at which axi_clk rises.
  always @(posedge core_clk) begin
    if (axi_rst_n === 1'b0) reset_seen = 1;
    shared = reset_seen && axi_rst_n === 1'b1 && axi_phase === 1'b0;
    edge_time = $realtime;
    previous = value;
  end

  // the registers change only at rising edges, so the high phase shows the value after the edge
  always @(negedge core_clk) begin
    if (shared) begin
      for (int i = 0; i < REGISTERS; i++) begin
        if (value[i] !== previous[i]) begin
          if (!shared_edge_changes.exists(names[i])) begin
            shared_edge_changes[names[i]] = 0;
            shared_edge_first[names[i]] = edge_time;
            fail($sformatf("%s changed at the shared core_clk and axi_clk edge of %0.3f ns, from %0h to %0h",
                           names[i], edge_time, previous[i], value[i]));
          end
          shared_edge_changes[names[i]]++;
        end
      end
    end
    shared = 0;
  end

endmodule

bind axi_regs core_axi_edge_check u_core_axi_edge_check (
  .core_clk         (core_clk),
  .axi_phase        (axi_phase),
  .axi_rst_n        (axi_rst_n),
  .core_read_word   (core_read_word),
  .core_read_high   (core_read_high),
  .core_irq_copy    (core_irq_copy),
  .core_merger_busy (core_merger_busy),
  .core_store_bank  (core_store_bank),
  .store_rd_done    (store_rd_done),
  .store_rd_data    (store_rd_data)
);
