module isp_sink (
  input  logic        clk,
  input  logic [35:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic        tuser,
  input  logic [2:0]  tdest,
  output logic        tready
);

  timeunit 1ns;
  timeprecision 1ps;

  import ca_model_pkg::*;
  import ca_tb_pkg::*;

  longint cycle = 0;
  int phase_left = 0;
  int skid_beats = 0;
  longint row_start = 0;
  bit row_ready_high = 1;

  initial tready = 1'b1;

  // the sink samples at the falling edge: a beat seen there transfers at the next rising edge
  always @(negedge clk) begin
    bit next_ready;
    bit row_first;
    bit row_last;
    int cycles;
    string message;
    cycle++;

    next_ready = 1'b1;
    if (ready_random) begin
      if (phase_left == 0) begin
        next_ready = !tready;
        phase_left = next_ready ? random_range(ready_high_min, ready_high_max)
                                : random_range(ready_low_min, ready_low_max);
      end else begin
        next_ready = tready;
      end
      phase_left--;
    end
    if (next_ready == 1'b0 && tready == 1'b1) skid_beats = 0;
    if (!next_ready) row_ready_high = 0;
    tready = next_ready;

    // beats that leave between the fall of rst_n and the clock stop belong to an abandoned frame
    if (tvalid === 1'b1 && in_core_reset) begin
      isp_beats++;
    end else if (tvalid === 1'b1) begin
      isp_beats++;
      if (!next_ready) begin
        skid_beats++;
        if (skid_beats > 8) fail($sformatf("ISP skid buffer overrun: beat %0d after TREADY fell", skid_beats));
        else if (skid_beats > 6) fail($sformatf("beat %0d after TREADY fell, the specification allows 6", skid_beats));
        if (skid_beats > max_skid_beats) max_skid_beats = skid_beats;
      end
      message = egress.check_beat(tdata, tlast, tuser, tdest, row_first, row_last);
      if (message != "") fail(message);
      if (row_first) begin
        if (verbose) note($sformatf("row %0d of output frame %0d starts", egress.row, egress.output_frames));
        row_start = cycle;
        row_ready_high = next_ready;
      end
      if (row_last && row_ready_high && egress.slots.size() == NUM_CAMERAS) begin
        cycles = int'(cycle - row_start + 1);
        full_rows_measured++;
        if (cycles > max_row_cycles) max_row_cycles = cycles;
      end
    end else if (tvalid !== 1'b0 && !in_core_reset) begin
      fail("isp_tvalid is unknown");
    end
  end

endmodule
