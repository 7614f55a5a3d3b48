package ca_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import ca_model_pkg::*;

  localparam int MAX_ERRORS = 10;

  int errors = 0;
  bit verbose = 0;

  function automatic void fail(string message);
    if (errors >= MAX_ERRORS) return;
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // own generator, so a run repeats exactly whatever seeds the simulator uses
  bit [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ ({32'd0, seed} * 64'hBF58476D1CE4E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit [23:0] pixel_pair(int unsigned seed, int line, int beat);
    bit [31:0] x;
    x = seed * 32'h9E3779B1 ^ (line * 32'h85EBCA77) ^ (beat * 32'hC2B2AE3D);
    x ^= x >> 15;
    x *= 32'h2C1B3C6D;
    x ^= x >> 12;
    x *= 32'h297A2D39;
    x ^= x >> 15;
    return x[23:0];
  endfunction

  // one frame that a camera source sends
  class frame_spec;
    int camera;
    realtime start;
    realtime line_time;
    // start of line 0 after the start of frame, one line_time when 0
    realtime line_zero_start;
    realtime beat_time;
    int embedded_beats;
    bit [63:0] embedded [EMBEDDED_WORDS];
    int active_lines;
    int line_beats [$];
    bit drop_tuser;
    int stop_line;
    int stop_beat;
    int pause_line;
    realtime pause;
    int unsigned seed;

    function new(int camera, realtime start, realtime line_time, int active_lines, bit [63:0] timestamp);
      this.camera = camera;
      this.start = start;
      this.line_time = line_time;
      this.active_lines = active_lines;
      line_zero_start = 0;
      beat_time = 0;
      embedded_beats = LINE_BEATS;
      drop_tuser = 0;
      stop_line = -2;
      stop_beat = 0;
      pause_line = -2;
      pause = 0;
      seed = random32();
      embedded[0] = timestamp;
      for (int k = 1; k < EMBEDDED_WORDS; k++) embedded[k] = {random32(), random32()};
      for (int n = 0; n < active_lines; n++) line_beats.push_back(LINE_BEATS);
    endfunction

    function bit [23:0] embedded_beat(int index);
      bit [EMBEDDED_BEATS*24-1:0] bits;
      if (index >= EMBEDDED_BEATS) return pixel_pair(seed, -1, index);
      bits = '0;
      for (int k = 0; k < EMBEDDED_WORDS; k++) bits[64*k +: 64] = embedded[k];
      return bits[24*index +: 24];
    endfunction

    function bit [23:0] active_beat(int line, int index);
      return pixel_pair(seed, line, index);
    endfunction
  endclass

  frame_spec frame_queue [NUM_CAMERAS][$];
  int source_busy [NUM_CAMERAS];

  egress_model egress = new();
  servo_model servo = new();

  // bench view of the time base and the block state
  bit [63:0] ts_now = 64'd0;
  longint ts_cycle = 0;
  realtime core_period = 0.947;
  bit in_core_reset = 1;

  // isp sink settings and results
  bit ready_random = 0;
  int ready_high_min = 1;
  int ready_high_max = 40;
  int ready_low_min = 1;
  int ready_low_max = 12;
  int max_row_cycles = 0;
  int max_skid_beats = 0;
  int full_rows_measured = 0;
  longint isp_beats = 0;

  // camera timestamps with the ts time and the simulation time at which they reached the ingress
  typedef struct {
    int camera;
    bit [63:0] value;
    bit [63:0] seen_at;
    realtime taken;
  } stamp_t;
  stamp_t stamps [$];

  // set while a test hands the timestamps to the servo model itself
  bit hold_stamps = 0;

  // core_clk registers read by the register file that changed at a shared core_clk and axi_clk edge
  longint shared_edge_changes [string];
  realtime shared_edge_first [string];

  function automatic void init_models();
    for (int c = 0; c < NUM_CAMERAS; c++) begin
      source_busy[c] = 0;
    end
  endfunction

  function automatic void accept_beat(int camera, bit [23:0] data, bit user, bit last);
    parser_model parser = egress.parsers[camera];
    parser.push(data, user, last, ts_now);
    while (parser.timestamp_events.size() > 0) begin
      timestamp_event_t event_value = parser.timestamp_events.pop_front();
      stamps.push_back('{event_value.camera, event_value.value, ts_now, $realtime});
    end
  endfunction

endpackage
