module camera_feed (
  input  logic        clk,
  input  logic        run,
  input  int          camera,
  output logic [23:0] tdata,
  output logic        tvalid,
  output logic        tuser,
  output logic        tlast,
  input  logic        tready
);

  import switch_pkg::*;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tuser = 1'b0;
    tlast = 1'b0;
  end

  // Beats change at the falling edge. cam_tready changes only after a rising edge, so its
  // value at the falling edge is the one that the next rising edge takes the beat with.
  task automatic send(input bit [23:0] data, input bit user, input bit last);
    tdata = data;
    tuser = user;
    tlast = last;
    tvalid = 1'b1;
    while (tready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    tvalid = 1'b0;
  endtask

  initial begin
    wait (run === 1'b1);
    @(negedge clk);
    for (int frame = 0; ; frame++) begin
      for (int beat = 0; beat < EMBEDDED_BEATS; beat++) begin
        send(24'(camera << 20 | frame << 8 | beat), beat == 0, beat == EMBEDDED_BEATS - 1);
      end
      for (int line = 0; line < FRAME_LINES; line++) begin
        for (int beat = 0; beat < LINE_BEATS; beat++) begin
          send({pixel(camera, frame, line, 2 * beat + 1), pixel(camera, frame, line, 2 * beat)},
               1'b0, beat == LINE_BEATS - 1);
        end
      end
    end
  end

endmodule
