module egress_pipeline (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             issue_valid,
  input  logic [2:0]       issue_camera,
  input  logic             issue_blank,
  input  logic             issue_last,
  input  logic             issue_user,

  input  logic [7:0][38:0] rd_data,

  output logic [35:0]      isp_tdata,
  output logic             isp_tvalid,
  output logic             isp_tlast,
  output logic             isp_tuser,
  output logic [2:0]       isp_tdest,
  output logic [7:0]       ev_par_err
);

  // beat description, one stage per cycle of the read
  logic [2:0]       read_valid;
  logic [2:0][2:0]  read_camera;
  logic [2:0]       read_blank;
  logic [2:0]       read_last;
  logic [2:0]       read_user;

  logic [7:0]       bus_load;
  logic [7:0]       bus_clk;
  logic [7:0][38:0] bus_q;
  logic [38:0]      word;
  logic [2:0]       pixel_error;

  logic             select_valid;
  logic [35:0]      select_data;
  logic             select_last;
  logic             select_user;
  logic [2:0]       select_dest;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid  <= '0;
      read_camera <= '0;
      read_blank  <= '0;
      read_last   <= '0;
      read_user   <= '0;
    end else begin
      read_valid  <= {read_valid[1:0], issue_valid};
      read_camera <= {read_camera[1:0], issue_camera};
      read_blank  <= {read_blank[1:0], issue_blank};
      read_last   <= {read_last[1:0], issue_last};
      read_user   <= {read_user[1:0], issue_user};
    end
  end

  // bus register, clocked only for the camera being read
  for (genvar c = 0; c < 8; c++) begin : g_bus
    assign bus_load[c] = read_valid[1] & !read_blank[1] & (read_camera[1] == 3'(c));

    clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (bus_load[c]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk[c])
    );

    always_ff @(posedge bus_clk[c]) begin
      bus_q[c] <= rd_data[c];
    end
  end

  // 8:1 select and parity check
  always_comb begin
    word = '0;
    if (read_valid[2] && !read_blank[2]) begin
      word = bus_q[read_camera[2]];
    end
    for (int p = 0; p < 3; p++) begin
      pixel_error[p] = ^{word[36+p], word[12*p +: 12]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      select_valid <= 1'b0;
      select_data  <= '0;
      select_last  <= 1'b0;
      select_user  <= 1'b0;
      select_dest  <= '0;
      ev_par_err   <= '0;
    end else begin
      select_valid <= read_valid[2];
      select_data  <= word[35:0];
      select_last  <= read_valid[2] & read_last[2];
      select_user  <= read_valid[2] & read_user[2];
      select_dest  <= read_valid[2] ? read_camera[2] : 3'd0;
      for (int c = 0; c < 8; c++) begin
        ev_par_err[c] <= (pixel_error != 3'd0) && read_camera[2] == 3'(c);
      end
    end
  end

  // output register at the east edge
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      isp_tvalid <= 1'b0;
    end else begin
      isp_tvalid <= select_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      isp_tdata <= '0;
      isp_tlast <= 1'b0;
      isp_tuser <= 1'b0;
      isp_tdest <= '0;
    end else begin
      isp_tdata <= select_data;
      isp_tlast <= select_last;
      isp_tuser <= select_user;
      isp_tdest <= select_dest;
    end
  end

endmodule
