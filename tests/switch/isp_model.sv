module isp_model (
  input  logic        clk,
  input  logic        enable,
  input  logic [35:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic        tuser,
  input  logic [2:0]  tdest,
  output logic        tready,
  output int          beats
);

  import switch_pkg::*;

  int frame;
  int row;
  int round;
  int camera;
  int beat;

  initial begin
    tready = 1'b1;
    beats = 0;
    frame = 0;
    row = 0;
    round = 0;
    camera = 0;
    beat = 0;
  end

  // Every enabled camera sends each row in 40 rounds of 16-beat bursts, in camera order,
  // so the next beat is known exactly. A beat lost or taken twice breaks the sequence.
  always @(posedge clk) begin
    if (enable) begin
      if (tvalid === 1'b1) begin
        int word_index;
        bit [35:0] expected;
        word_index = round * BURST + beat;
        expected = word(camera, frame, row, word_index);
        if (tdest !== 3'(camera) || tdata !== expected
            || tlast !== (round == ROUNDS - 1 && beat == BURST - 1)
            || tuser !== (row == 0 && round == 0 && beat == 0)) begin
          fail("beat", $sformatf("beat %0d: got camera %0d data %h last %b user %b, expected camera %0d data %h (frame %0d row %0d word %0d)",
                                 beats, tdest, tdata, tlast, tuser, camera, expected, frame, row, word_index));
        end
        beats++;
        beat++;
        if (beat == BURST) begin
          beat = 0;
          camera++;
          if (camera == CAMERAS) begin
            camera = 0;
            round++;
            if (round == ROUNDS) begin
              round = 0;
              row++;
              if (row == FRAME_LINES) begin
                row = 0;
                frame++;
              end
            end
          end
        end
      end else if (tvalid !== 1'b0) begin
        fail("beat", $sformatf("isp_tvalid is %b", tvalid));
      end
    end
  end

endmodule
