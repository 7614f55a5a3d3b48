module embedded_store (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             axi_phase,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic [7:0]       st_valid,
  input  logic [7:0][63:0] st_word,
  input  logic [7:0][4:0]  st_index,
  input  logic [7:0]       st_last,
  output logic [7:0]       st_ready,

  input  logic             store_rd_req,
  input  logic [8:0]       store_rd_addr,
  output logic             store_rd_done,
  output logic [63:0]      store_rd_data,

  output logic [7:0]       ev_store_done,
  output logic [7:0]       store_bank
);

  // one word waiting per camera
  logic [7:0]       held_valid;
  logic [7:0][63:0] held_word;
  logic [7:0][4:0]  held_index;
  logic [7:0]       held_last;

  // round robin over the eight cameras and the register read, slot 8
  logic [8:0]       request;
  logic [8:0]       grant;
  logic [3:0]       grant_index;
  logic [3:0]       pointer;
  logic             read_waiting;
  logic             read_busy;

  // registered port of the two banks
  logic             port_valid;
  logic             port_write;
  logic             port_bank;
  logic [7:0]       port_addr;
  logic [63:0]      port_data;
  logic [2:0]       port_camera;
  logic             port_last;
  logic             read_capture;
  logic             read_capture_bank;
  logic             read_held;
  logic             read_take;

  logic [7:0]       hold_load;
  logic [7:0]       hold_clk;
  logic             port_load;
  logic             port_clk;
  logic             data_clk;

  logic [1:0]       access;
  logic [1:0]       bank_clk;
  logic [1:0][63:0] bank_rdata;

  assign st_ready = ~held_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= (held_valid & ~grant[7:0]) | (st_valid & ~held_valid);
    end
  end

  // word buffers, clocked only when a word is taken
  assign hold_load = st_valid & ~held_valid;

  for (genvar c = 0; c < 8; c++) begin : g_hold
    clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (hold_load[c]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[c])
    );

    always_ff @(posedge hold_clk[c]) begin
      held_word[c]  <= st_word[c];
      held_index[c] <= st_index[c];
      held_last[c]  <= st_last[c];
    end
  end

  assign request = {read_waiting, held_valid};

  // first request at or after the pointer
  always_comb begin
    logic [4:0] slot;
    grant       = '0;
    grant_index = '0;
    for (int i = 8; i >= 0; i--) begin
      slot = {1'b0, pointer} + 5'(i);
      if (slot > 5'd8) begin
        slot = slot - 5'd9;
      end
      if (request[slot[3:0]]) begin
        grant            = '0;
        grant[slot[3:0]] = 1'b1;
        grant_index = slot[3:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pointer <= '0;
    end else if (request != 9'd0) begin
      pointer <= grant_index == 4'd8 ? 4'd0 : grant_index + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
      port_write <= 1'b0;
      port_last  <= 1'b0;
    end else begin
      port_valid <= request != 9'd0;
      port_write <= !grant[8];
      port_last  <= !grant[8] && held_last[grant_index[2:0]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (grant[8]) begin
      port_bank <= store_rd_addr[8];
      port_addr <= store_rd_addr[7:0];
    end else begin
      // a camera's words go to the bank that STORE_STATUS does not name, so that a line
      // cut short by an rx reset or a disable leaves the named bank as it is
      port_bank <= !store_bank[grant_index[2:0]];
      port_addr <= {grant_index[2:0], held_index[grant_index[2:0]]};
    end
  end

  // The write data and camera load only when a camera wins the port. They are read only
  // with a camera's access, so the idle cycles that loaded them before need no clock.
  assign port_load = grant[7:0] != 8'd0;

  clock_gate u_port_clock_gate (
    .clk         (core_clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data   <= held_word[grant_index[2:0]];
    port_camera <= grant_index[2:0];
  end

  // banks, each clocked only when accessed
  assign access[0] = port_valid & !port_bank;
  assign access[1] = port_valid & port_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (access[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );
  end

  sram_256x64 u_bank0 (
    .clk   (bank_clk[0]),
    .ce    (access[0]),
    .we    (port_write),
    .addr  (port_addr),
    .wdata (port_data),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_bank1 (
    .clk   (bank_clk[1]),
    .ce    (access[1]),
    .we    (port_write),
    .addr  (port_addr),
    .wdata (port_data),
    .rdata (bank_rdata[1])
  );

  // completed embedded lines
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ev_store_done <= '0;
      store_bank    <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        ev_store_done[c] <= port_valid && port_last && port_camera == 3'(c);
        if (port_valid && port_last && port_camera == 3'(c)) begin
          store_bank[c] <= port_bank;
        end
      end
    end
  end

  // register file read: a level request answered by a level done
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_waiting      <= 1'b0;
      read_busy         <= 1'b0;
      read_capture      <= 1'b0;
      read_capture_bank <= 1'b0;
      read_held         <= 1'b0;
      store_rd_done     <= 1'b0;
    end else begin
      read_capture <= port_valid & !port_write;
      read_held    <= (read_capture | read_held) & !axi_phase;
      if (port_valid && !port_write) begin
        read_capture_bank <= port_bank;
      end

      if (store_rd_req && !read_waiting && !read_busy && !store_rd_done) begin
        read_waiting <= 1'b1;
      end
      if (grant[8]) begin
        read_waiting <= 1'b0;
        read_busy    <= 1'b1;
      end
      if (read_take) begin
        read_busy     <= 1'b0;
        store_rd_done <= 1'b1;
      end
      if (!store_rd_req && axi_phase) begin
        store_rd_done <= 1'b0;
      end
    end
  end

  // The done and its data load only at core_clk edges where axi_clk falls, because at a shared
  // rising edge the simulation and the built clock tree would give the axi side different values.
  // A word due at a shared edge is taken a cycle later, as rd_out keeps its value through writes.
  assign read_take = (read_capture | read_held) & axi_phase;

  clock_gate u_data_clock_gate (
    .clk         (core_clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    store_rd_data <= bank_rdata[read_capture_bank];
  end

endmodule
