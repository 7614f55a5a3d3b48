module burst_scheduler (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             isp_tready,
  input  logic [7:0]       cameras,
  input  logic             frame_start,
  input  logic             slot_valid,
  input  logic [7:0]       slot_stored,
  output logic             slot_take,
  output logic             row_active,
  output logic [7:0]       row_stored,
  output logic             round_done,

  input  logic [7:0]       address_clear,
  output logic [7:0]       rd_en,
  output logic [7:0][10:0] rd_addr,

  output logic             issue_valid,
  output logic [2:0]       issue_camera,
  output logic             issue_blank,
  output logic             issue_last,
  output logic             issue_user
);

  logic             tready_q;
  logic [7:0]       camera_q;
  logic [7:0]       row_cameras;
  logic [3:0]       beat;
  logic [5:0]       round;
  logic             first_row;
  logic             user_pending;
  logic [7:0][10:0] address;

  logic             issue;
  logic [7:0]       above;
  logic [7:0]       later;
  logic [7:0]       next_camera;
  logic [7:0]       first_camera;
  logic [7:0]       row_first_camera;
  logic             burst_end;
  logic             round_end;
  logic             row_end;

  logic             stored_load;
  logic             stored_clk;
  logic             camera_load;
  logic             camera_clk;
  logic [7:0]       address_load;
  logic [7:0]       address_clk;

  // tready register at the east edge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= isp_tready;
    end
  end

  assign issue = tready_q & row_active;

  // next enabled camera in ascending order
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      above[c] = (camera_q & ((8'd1 << c) - 8'd1)) != 8'd0;
    end
  end

  assign later            = row_cameras & above;
  assign next_camera      = later & ~(later - 8'd1);
  assign first_camera     = cameras & ~(cameras - 8'd1);
  assign row_first_camera = row_cameras & ~(row_cameras - 8'd1);

  assign burst_end  = beat == 4'd15;
  assign round_end  = burst_end & (later == 8'd0);
  assign row_end    = round_end & (round == 6'd39);
  assign round_done = issue & round_end;
  assign slot_take  = slot_valid & (!row_active | (issue & row_end));

  // burst position
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      row_active   <= 1'b0;
      beat         <= '0;
      round        <= '0;
      first_row    <= 1'b0;
      user_pending <= 1'b0;
    end else begin
      if (frame_start) begin
        user_pending <= 1'b1;
      end

      if (slot_take) begin
        row_active   <= 1'b1;
        beat         <= '0;
        round        <= '0;
        first_row    <= user_pending;
        user_pending <= 1'b0;
      end else if (issue) begin
        beat <= beat + 4'd1;
        if (burst_end) begin
          if (round_end) begin
            round <= round + 6'd1;
          end
          if (row_end) begin
            row_active <= 1'b0;
            first_row  <= 1'b0;
          end
        end
      end
    end
  end

  // Cameras of the row, taken with the slot. The next output frame can start while
  // this row is sent, so the row keeps its own copy of the enabled cameras.
  assign stored_load = !core_rst_n | slot_take;

  clock_gate u_stored_clock_gate (
    .clk         (core_clk),
    .enable      (stored_load),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    if (!core_rst_n) begin
      row_stored  <= '0;
      row_cameras <= '0;
    end else begin
      row_stored  <= slot_stored;
      row_cameras <= cameras;
    end
  end

  // camera of the burst, stepped at each burst end
  assign camera_load = !core_rst_n | slot_take | (issue & burst_end);

  clock_gate u_camera_clock_gate (
    .clk         (core_clk),
    .enable      (camera_load),
    .test_enable (scan_en),
    .gated_clk   (camera_clk)
  );

  always_ff @(posedge camera_clk) begin
    if (!core_rst_n) begin
      camera_q <= '0;
    end else if (slot_take) begin
      camera_q <= first_camera;
    end else if (round_end) begin
      camera_q <= row_first_camera;
    end else begin
      camera_q <= next_camera;
    end
  end

  // read issue, one gate from the tready register
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      rd_en[c] = issue & camera_q[c] & row_stored[c];
    end
  end

  // word address of each camera's next read
  for (genvar c = 0; c < 8; c++) begin : g_address
    assign address_load[c] = !core_rst_n | address_clear[c] | rd_en[c];

    clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (address_load[c]),
      .test_enable (scan_en),
      .gated_clk   (address_clk[c])
    );

    always_ff @(posedge address_clk[c]) begin
      if (!core_rst_n || address_clear[c]) begin
        address[c] <= '0;
      end else begin
        address[c] <= address[c] + 11'd1;
      end
    end
  end

  assign rd_addr = address;

  // beat description for the egress pipeline
  always_comb begin
    issue_camera = '0;
    for (int c = 0; c < 8; c++) begin
      if (camera_q[c]) begin
        issue_camera = issue_camera | 3'(c);
      end
    end
  end

  assign issue_valid = issue;
  assign issue_blank = (camera_q & row_stored) == 8'd0;
  assign issue_last  = burst_end & (round == 6'd39);
  assign issue_user  = first_row & (round == 6'd0) & (beat == 4'd0);

endmodule
