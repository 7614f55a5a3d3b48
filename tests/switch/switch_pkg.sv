package switch_pkg;

  localparam int CAMERAS = 8;
  localparam int EMBEDDED_BEATS = 86;
  localparam int LINE_BEATS = 960;
  localparam int LINE_WORDS = 640;
  localparam int BURST = 16;
  localparam int ROUNDS = 40;
  localparam int FRAME_LINES = 3;

  localparam bit [12:0] REG_CTRL = 13'h004;
  localparam bit [12:0] REG_STATUS = 13'h008;
  localparam bit [12:0] REG_FRAME_HEIGHT = 13'h00C;

  int failures;
  int reported;

  function automatic void fail(string check, string text);
    failures++;
    if (reported < 20) begin
      $display("FAIL %s at %0.4f ns: %s", check, $realtime, text);
      reported++;
    end
  endfunction

  // pixel p (0 to 1919) of active line l of camera c's frame f
  function automatic bit [11:0] pixel(int c, int f, int l, int p);
    return 12'(c * 455 + f * 1201 + l * 37 + p * 7 + (p >> 7) * 3);
  endfunction

  function automatic bit [35:0] word(int c, int f, int l, int w);
    return {pixel(c, f, l, 3 * w + 2), pixel(c, f, l, 3 * w + 1), pixel(c, f, l, 3 * w)};
  endfunction

endpackage
