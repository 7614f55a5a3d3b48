module camera_source (
  input  logic        clk,
  input  logic [2:0]  camera,
  output logic [23:0] tdata,
  output logic        tvalid,
  output logic        tuser,
  output logic        tlast,
  input  logic        tready
);

  timeunit 1ns;
  timeprecision 1ps;

  import ca_model_pkg::*;
  import ca_tb_pkg::*;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tuser = 1'b0;
    tlast = 1'b0;
  end

  // drive at the falling edge, so the block samples a stable beat at the rising edge; cam_tready
  // changes only after a rising edge, so its value here is the one that edge will use
  task automatic send_beat(input bit [23:0] data, input bit user, input bit last);
    tdata = data;
    tuser = user;
    tlast = last;
    tvalid = 1'b1;
    forever begin
      if (tready) begin
        accept_beat(camera, data, user, last);
        @(negedge clk);
        break;
      end
      @(negedge clk);
    end
    tvalid = 1'b0;
  endtask

  task automatic send_frame(input frame_spec spec);
    int beats;
    bit last_on_end;
    bit stop;
    realtime line_start;
    stop = 0;
    for (int line = -1; line < spec.active_lines && !stop; line++) begin
      if (spec.line_time > 0) begin
        realtime due = spec.start + (line + 1) * spec.line_time;
        if (line >= 0 && spec.line_zero_start > 0) due = spec.start + spec.line_zero_start + line * spec.line_time;
        if ($realtime < due) begin
          #(due - $realtime);
          @(negedge clk);
        end
      end
      if (line == spec.pause_line) begin
        #(spec.pause);
        @(negedge clk);
      end
      beats = (line < 0) ? spec.embedded_beats : spec.line_beats[line];
      last_on_end = 1;
      if (line == spec.stop_line) begin
        beats = spec.stop_beat;
        last_on_end = 0;
        stop = 1;
      end
      line_start = $realtime;
      for (int b = 0; b < beats; b++) begin
        if (spec.beat_time > 0 && $realtime < line_start + b * spec.beat_time) begin
          #(line_start + b * spec.beat_time - $realtime);
          @(negedge clk);
        end
        send_beat((line < 0) ? spec.embedded_beat(b) : spec.active_beat(line, b),
                  line < 0 && b == 0 && !spec.drop_tuser,
                  last_on_end && b == beats - 1);
      end
    end
  endtask

  initial begin
    frame_spec spec;
    @(negedge clk);
    forever begin
      if (frame_queue[camera].size() == 0) begin
        source_busy[camera] = 0;
        #20;
        @(negedge clk);
        continue;
      end
      source_busy[camera] = 1;
      spec = frame_queue[camera][0];
      if ($realtime < spec.start) begin
        #(spec.start - $realtime);
        @(negedge clk);
      end
      send_frame(spec);
      void'(frame_queue[camera].pop_front());
    end
  end

endmodule
