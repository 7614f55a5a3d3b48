package ca_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_CAMERAS = 8;
  localparam int LINE_BEATS = 960;
  localparam int LINE_WORDS = 640;
  localparam int EMBEDDED_BEATS = 86;
  localparam int EMBEDDED_WORDS = 32;
  localparam int ROUNDS = 40;
  localparam int BURST_BEATS = 16;
  localparam int ROW_BEATS = ROUNDS * BURST_BEATS;

  // interrupt bits
  localparam int IRQ_PARITY = 0;
  localparam int IRQ_LEN_ERR = 1;
  localparam int IRQ_HEIGHT_ERR = 2;
  localparam int IRQ_TIMEOUT = 3;
  localparam int IRQ_STORE_DONE = 4;
  localparam int IRQ_TS_LOST = 5;
  localparam int IRQ_START_LATE = 6;

  typedef enum int {WAIT_SOF, EMBEDDED, ACTIVE, DROP} parser_state_e;

  function automatic bit [35:0] pack_pixels(bit [11:0] pixel0, bit [11:0] pixel1, bit [11:0] pixel2);
    return {pixel2, pixel1, pixel0};
  endfunction

  function automatic bit [15:0] saturating_increment(bit [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  // one camera frame as the parser delivers it to the line bank and the store
  class camera_frame;
    int serial;
    realtime started;
    realtime open_time;
    realtime closed;
    bit [35:0] words [$];
    int lines;
    bit is_open;
    bit ended;
    // LINE_DELAY at its start of frame
    bit [15:0] line_delay;
    bit [38:0] corruption [int];

    function new(int serial);
      this.serial = serial;
      started = $realtime;
      open_time = 0;
      closed = 0;
      lines = 0;
      is_open = 0;
      ended = 0;
    endfunction

    // a frame opens at the second beat of line 0, at the end of line 0, or when it ends
    function void open();
      if (is_open) return;
      is_open = 1;
      open_time = $realtime;
    endfunction

    // a frame ends once, by its last line, a start of frame, an rx reset or a re-enable, with or without lines
    function void close();
      if (ended) return;
      open();
      ended = 1;
      closed = $realtime;
    endfunction
  endclass

  typedef struct {
    int camera;
    bit [63:0] value;
  } timestamp_event_t;

  // frame parser, packer and embedded store of one camera
  class parser_model;
    int camera;
    bit enabled;
    parser_state_e state;
    int frame_height;
    int height;
    int beat_count;
    bit cutting;
    bit [23:0] pending [2];
    int pending_count;
    bit [EMBEDDED_BEATS*24-1:0] embedded_bits;
    camera_frame current;
    camera_frame frames [$];
    int serial;
    bit [15:0] line_delay;

    bit [15:0] len_errors;
    bit [15:0] height_errors;
    bit [15:0] frame_count;
    bit [63:0] last_timestamp;
    bit [63:0] store [2][EMBEDDED_WORDS];
    bit [EMBEDDED_WORDS-1:0] store_known [2];
    bit store_bank;
    bit line_bank;
    realtime stored_at;
    bit [6:0] irq_events;
    timestamp_event_t timestamp_events [$];

    function new(int camera);
      this.camera = camera;
      serial = 0;
      foreach (store[bank, k]) store[bank][k] = '0;
      foreach (store_known[bank]) store_known[bank] = '0;
      stored_at = 0;
      core_reset();
    endfunction

    // the store keeps its contents through a core reset, but a line it stops leaves its bank unknown
    function void core_reset();
      if (state == EMBEDDED && beat_count < EMBEDDED_BEATS) store_known[line_bank] = '0;
      enabled = 0;
      state = WAIT_SOF;
      frame_height = 1536;
      height = 1536;
      beat_count = 0;
      cutting = 0;
      pending_count = 0;
      current = null;
      frames.delete();
      line_delay = '0;
      len_errors = '0;
      height_errors = '0;
      frame_count = '0;
      last_timestamp = '0;
      store_bank = 0;
      line_bank = 1;
      irq_events = '0;
      timestamp_events.delete();
    endfunction

    function void count_len_error();
      len_errors = saturating_increment(len_errors);
      irq_events[IRQ_LEN_ERR] = 1;
    endfunction

    function void count_height_error();
      height_errors = saturating_increment(height_errors);
      irq_events[IRQ_HEIGHT_ERR] = 1;
    endfunction

    // a re-enable ends the open frame short, as an rx reset does, so its stored lines are still sent
    function void set_enable(bit enable);
      if (enable != enabled) begin
        if (state == EMBEDDED) cut_embedded();
        if (current != null) current.close();
        state = WAIT_SOF;
        beat_count = 0;
        cutting = 0;
        pending_count = 0;
      end
      enabled = enable;
    endfunction

    // the rx reset drops the line in progress and ends the frame short
    function void rx_reset();
      if (state == EMBEDDED) cut_embedded();
      if (state == EMBEDDED || state == ACTIVE) current.close();
      state = WAIT_SOF;
      beat_count = 0;
      cutting = 0;
      pending_count = 0;
    endfunction

    // the embedded line goes to the bank that STORE_STATUS does not name, whatever FRAME_CNT holds
    function void start_frame();
      frame_count = frame_count + 16'd1;
      line_bank = !store_bank;
      serial++;
      current = new(serial);
      current.line_delay = line_delay;
      frames.push_back(current);
      height = (frame_height == 0) ? 1 : frame_height;
      state = EMBEDDED;
      beat_count = 0;
      cutting = 0;
      pending_count = 0;
      embedded_bits = '0;
    endfunction

    // complete line: word 31 ends in beat 86, or a short line is filled with zeros
    function void store_line();
      for (int k = 0; k < EMBEDDED_WORDS; k++) begin
        store[line_bank][k] = embedded_bits[64*k +: 64];
      end
      store_known[line_bank] = '1;
      store_bank = line_bank;
      stored_at = $realtime;
      irq_events[IRQ_STORE_DONE] = 1;
    endfunction

    function void finish_embedded();
      if (beat_count < EMBEDDED_BEATS) begin
        count_len_error();
        store_line();
      end
    endfunction

    // A line cut short keeps STORE_STATUS and leaves the words it formed in the unnamed bank. The
    // block lags the beats taken here, so each of those words holds the old or the new value.
    function void cut_embedded();
      int formed = 3 * beat_count / 8;
      if (beat_count >= EMBEDDED_BEATS) return;
      for (int k = 0; k < formed; k++) store_known[line_bank][k] = 0;
    endfunction

    function void push_pixels(bit [23:0] data);
      if (pending_count < 2) begin
        pending[pending_count] = data;
        pending_count++;
      end else begin
        current.words.push_back(pack_pixels(pending[0][11:0], pending[0][23:12], pending[1][11:0]));
        current.words.push_back(pack_pixels(pending[1][23:12], data[11:0], data[23:12]));
        pending_count = 0;
      end
    endfunction

    function void complete_line();
      while (beat_count < LINE_BEATS) begin
        push_pixels('0);
        beat_count++;
      end
      current.lines++;
      current.open();
      beat_count = 0;
      if (current.lines == height) begin
        current.close();
        state = DROP;
      end
    endfunction

    function void end_frame_at_sof();
      case (state)
        EMBEDDED: begin
          finish_embedded();
          current.close();
        end
        ACTIVE: begin
          if (!cutting && beat_count > 0) begin
            count_len_error();
            complete_line();
          end
          current.close();
        end
        DROP: begin
          if (!cutting && beat_count > 0) count_height_error();
        end
        default: ;
      endcase
    endfunction

    function void push(bit [23:0] data, bit tuser, bit tlast, bit [63:0] now);
      if (!enabled) return;
      if (tuser) begin
        end_frame_at_sof();
        start_frame();
      end
      case (state)
        EMBEDDED: begin
          if (beat_count < EMBEDDED_BEATS) embedded_bits[24*beat_count +: 24] = data;
          beat_count++;
          if (beat_count == 3) begin
            last_timestamp = embedded_bits[63:0];
            timestamp_events.push_back('{camera, embedded_bits[63:0]});
          end
          if (beat_count == EMBEDDED_BEATS) store_line();
          if (tlast) begin
            finish_embedded();
            state = ACTIVE;
            beat_count = 0;
          end
        end
        ACTIVE: begin
          if (cutting) begin
            if (tlast) cutting = 0;
          end else begin
            push_pixels(data);
            beat_count++;
            if (current.lines == 0 && beat_count == 2) current.open();
            if (tlast) begin
              if (beat_count != LINE_BEATS) count_len_error();
              complete_line();
            end else if (beat_count == LINE_BEATS) begin
              count_len_error();
              complete_line();
              cutting = 1;
            end
          end
        end
        DROP: begin
          if (cutting) begin
            if (tlast) cutting = 0;
          end else begin
            beat_count++;
            if (tlast) begin
              count_height_error();
              beat_count = 0;
            end
          end
        end
        default: ;
      endcase
    endfunction

    function camera_frame take_frame();
      if (frames.size() == 0) return null;
      return frames.pop_front();
    endfunction
  endclass

  // expected egress beats, built lazily from what the parsers have seen
  class egress_model;
    parser_model parsers [NUM_CAMERAS];
    bit [7:0] config_enable;
    bit [7:0] pending_enable;
    int pending_starts;
    int config_delay [NUM_CAMERAS];
    bit [7:0] allow_timeout;

    bit in_frame;
    bit row_complete;
    bit [7:0] frame_enable;
    int frame_delay [NUM_CAMERAS];
    camera_frame source [NUM_CAMERAS];
    bit absent [NUM_CAMERAS];
    realtime absent_time [NUM_CAMERAS];
    int row_line [NUM_CAMERAS];
    int slots [$];
    int row;
    int round_index;
    int slot;
    int beat;

    int output_frames;
    int rows_sent;
    realtime row_start_time;
    realtime last_row_time;
    realtime line_row_time;
    int row_timeout = 22000;
    realtime core_period = 0.947;
    bit [15:0] timeouts [NUM_CAMERAS];
    bit [15:0] parity_errors [NUM_CAMERAS];
    int timeout_events;
    bit [6:0] irq_events;
    string note;

    function new();
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        parsers[c] = new(c);
        config_delay[c] = 0;
      end
      config_enable = '0;
      allow_timeout = '0;
      core_reset();
    endfunction

    function void core_reset();
      row_timeout = 22000;
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        parsers[c].core_reset();
        config_delay[c] = 0;
        timeouts[c] = '0;
        parity_errors[c] = '0;
        source[c] = null;
      end
      config_enable = '0;
      pending_starts = 0;
      in_frame = 0;
      row_complete = 0;
      irq_events = '0;
      timeout_events = 0;
    endfunction

    function void set_enable(bit [7:0] enable);
      for (int c = 0; c < NUM_CAMERAS; c++) parsers[c].set_enable(enable[c]);
      config_enable = enable;
    endfunction

    // enables that reach the merger only after the given number of output frames have started
    function void set_enable_deferred(bit [7:0] enable, int starts);
      for (int c = 0; c < NUM_CAMERAS; c++) parsers[c].set_enable(enable[c]);
      pending_enable = enable;
      pending_starts = starts;
    endfunction

    function void set_line_delay(bit [15:0] value);
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        config_delay[c] = delay_field(value, c);
        parsers[c].line_delay = value;
      end
    endfunction

    function int delay_field(bit [15:0] value, int c);
      return (value[2*c +: 2] == 2'd3) ? 2 : int'(value[2*c +: 2]);
    endfunction

    function void set_frame_height(int value);
      for (int c = 0; c < NUM_CAMERAS; c++) parsers[c].frame_height = value;
    endfunction

    function void mark_absent(int c);
      absent[c] = 1;
      absent_time[c] = $realtime;
      timeouts[c] = saturating_increment(timeouts[c]);
      irq_events[IRQ_TIMEOUT] = 1;
      timeout_events++;
    endfunction

    // decides for every camera whether this row carries a stored line or a blank one
    function string start_row();
      foreach (slots[i]) begin
        int c = slots[i];
        int line = row - frame_delay[c];
        row_line[c] = -1;
        if (absent[c] || line < 0) continue;
        // a camera with a line delay can start its frame after the output frame has started
        if (source[c] == null) source[c] = parsers[c].take_frame();
        if (source[c] == null) begin
          if (!allow_timeout[c]) return $sformatf("row %0d released while camera %0d has no frame", row, c);
          mark_absent(c);
        end else if (line < source[c].lines) begin
          row_line[c] = line;
        end else if (!source[c].ended) begin
          if (!allow_timeout[c])
            return $sformatf("row %0d released before camera %0d line %0d (frame %0d) was received", row, c, line, source[c].serial);
          mark_absent(c);
        end
      end
      round_index = 0;
      slot = 0;
      beat = 0;
      row_complete = 0;
      return "";
    endfunction

    function string start_frame();
      slots.delete();
      frame_enable = config_enable;
      if (pending_starts > 0) begin
        pending_starts--;
        if (pending_starts == 0) config_enable = pending_enable;
      end
      for (int c = 0; c < NUM_CAMERAS; c++) begin
        frame_delay[c] = config_delay[c];
        absent[c] = 0;
        source[c] = null;
        if (frame_enable[c]) begin
          slots.push_back(c);
          source[c] = parsers[c].take_frame();
        end
      end
      if (slots.size() == 0) return "egress beat while every camera is disabled";
      begin
        bit any = 0;
        foreach (slots[i]) if (source[slots[i]] != null) any = 1;
        if (!any) return "egress beat with no camera frame open";
      end
      in_frame = 1;
      row = 0;
      line_row_time = 0;
      return start_row();
    endfunction

    // 0: frame ends, 1: another row follows, 2: another row only if a camera that may time out holds it
    function int more_rows();
      int result = 0;
      foreach (slots[i]) begin
        int c = slots[i];
        if (absent[c] || source[c] == null) continue;
        if (source[c].lines + frame_delay[c] > row + 1) return 1;
        if (!source[c].ended) result = allow_timeout[c] ? 2 : 1;
      end
      return result;
    endfunction

    // end of the hold of a frame that absent camera c started: ROW_TIMEOUT cycles after its start of
    // frame plus m line times of 11,000 cycles, m being how far the smallest line delay among the
    // cameras present then exceeds camera c's own, or 0
    function realtime hold_end(int c, camera_frame next);
      int smallest = -1;
      int lead;
      foreach (slots[i]) begin
        int k = slots[i];
        if (!(absent[k] && absent_time[k] <= next.started)
            && (smallest < 0 || delay_field(next.line_delay, k) < smallest))
          smallest = delay_field(next.line_delay, k);
      end
      lead = (smallest < 0) ? 0 : smallest - delay_field(next.line_delay, c);
      if (lead < 0) lead = 0;
      return next.started + (((row_timeout < 1) ? 1 : row_timeout) + lead * 11000) * core_period;
    endfunction

    // The output frame ends when its last row starts to leave, or later when the last camera that is
    // not absent ends its frame. An absent camera drains one frame for it: the frame it was sending,
    // else the frame it had started when made absent, else its first frame that opened and whose own
    // hold ended before the end. Its later frames wait for the next output frame.
    function void finish_frame();
      realtime frame_end = row_start_time;
      foreach (slots[i]) begin
        int c = slots[i];
        if (!absent[c] && source[c] != null && source[c].closed > frame_end) frame_end = source[c].closed;
      end
      foreach (slots[i]) begin
        int c = slots[i];
        if (absent[c] && source[c] == null && parsers[c].frames.size() > 0) begin
          camera_frame next = parsers[c].frames[0];
          if (next.started < absent_time[c] || (next.is_open && next.open_time <= frame_end && hold_end(c, next) <= frame_end))
            void'(parsers[c].take_frame());
        end
      end
      in_frame = 0;
      output_frames++;
    endfunction

    // abandons the output frame in progress (core reset)
    function void abort_frame();
      in_frame = 0;
      row_complete = 0;
    endfunction

    function string check_beat(bit [35:0] data, bit last, bit user, bit [2:0] dest, output bit row_first, output bit row_last);
      bit [35:0] expect_data;
      bit expect_last;
      bit expect_user;
      int c;
      string message;
      row_first = 0;
      row_last = 0;
      if (!in_frame) begin
        message = start_frame();
        if (message != "") return message;
      end else if (row_complete) begin
        int more = more_rows();
        if (more == 2 && user) begin
          foreach (slots[i]) begin
            int k = slots[i];
            if (!absent[k] && source[k] != null && !source[k].ended) mark_absent(k);
          end
          more = 0;
        end
        if (more != 0) begin
          row++;
          message = start_row();
          if (message != "") return message;
        end else begin
          finish_frame();
          message = start_frame();
          if (message != "") return message;
        end
      end
      c = slots[slot];
      row_first = (round_index == 0 && slot == 0 && beat == 0);
      if (row_first) row_start_time = $realtime;
      expect_user = (row == 0 && round_index == 0 && beat == 0);
      expect_last = (round_index == ROUNDS - 1 && beat == BURST_BEATS - 1);
      expect_data = '0;
      if (row_line[c] >= 0) begin
        int index = row_line[c] * LINE_WORDS + round_index * BURST_BEATS + beat;
        expect_data = source[c].words[index];
        if (source[c].corruption.exists(index)) begin
          bit [38:0] flip = source[c].corruption[index];
          expect_data = expect_data ^ flip[35:0];
          if (flip != '0) begin
            parity_errors[c] = saturating_increment(parity_errors[c]);
            irq_events[IRQ_PARITY] = 1;
          end
        end
      end
      message = "";
      if (dest != c[2:0] || user != expect_user || last != expect_last || data != expect_data)
        message = $sformatf("frame %0d row %0d round %0d camera %0d beat %0d: expected tdest %0d tuser %0b tlast %0b tdata %09h (%s), seen tdest %0d tuser %0b tlast %0b tdata %09h",
                            output_frames, row, round_index, c, beat, c, expect_user, expect_last, expect_data,
                            (row_line[c] >= 0) ? $sformatf("line %0d of frame %0d", row_line[c], source[c].serial) : "blank",
                            dest, user, last, data);
      beat++;
      if (beat == BURST_BEATS) begin
        beat = 0;
        slot++;
        if (slot == slots.size()) begin
          slot = 0;
          round_index++;
          if (round_index == ROUNDS) begin
            row_complete = 1;
            row_last = 1;
            last_row_time = $realtime;
            foreach (slots[i]) if (row_line[slots[i]] >= 0) line_row_time = $realtime;
            rows_sent++;
          end
        end
      end
      return message;
    endfunction

    // the frame in progress is complete once its last row has left and nothing more can follow
    function bit frame_settled();
      if (!in_frame) return 1;
      return row_complete && more_rows() == 0;
    endfunction

    function bit [6:0] collect_irq();
      bit [6:0] events = irq_events;
      foreach (parsers[c]) begin
        events |= parsers[c].irq_events;
        parsers[c].irq_events = '0;
      end
      irq_events = '0;
      return events;
    endfunction
  endclass

  // genlock schedule, servo and trigger generators
  class servo_model;
    bit [31:0] period_ns;
    bit [31:0] period_frac;
    bit [15:0] kp;
    bit [15:0] ki;
    bit [30:0] trim_limit;
    bit [15:0] fsync_width;
    int offset [NUM_CAMERAS];
    bit armed;
    bit [95:0] schedule;
    bit [95:0] trigger [NUM_CAMERAS];
    longint integral [NUM_CAMERAS];
    longint trim [NUM_CAMERAS];
    longint error [NUM_CAMERAS];
    int updates [NUM_CAMERAS];
    bit status_known [NUM_CAMERAS];
    bit [6:0] irq_events;

    function new();
      reset_settings();
      ts_reset();
      irq_events = '0;
    endfunction

    function void reset_settings();
      period_ns = 32'd16666666;
      period_frac = 32'hAAAAAAAB;
      kp = 16'h4000;
      ki = 16'h0800;
      trim_limit = 31'd100000;
      fsync_width = 16'd100;
      foreach (offset[c]) offset[c] = 0;
    endfunction

    function void ts_reset();
      armed = 0;
      schedule = '0;
      foreach (trigger[c]) begin
        trigger[c] = '0;
        integral[c] = 0;
        trim[c] = 0;
        error[c] = 0;
        updates[c] = 0;
        status_known[c] = 1;
      end
    endfunction

    function void copy(servo_model other);
      period_ns = other.period_ns;
      period_frac = other.period_frac;
      kp = other.kp;
      ki = other.ki;
      trim_limit = other.trim_limit;
      fsync_width = other.fsync_width;
      offset = other.offset;
      armed = other.armed;
      schedule = other.schedule;
      trigger = other.trigger;
      integral = other.integral;
      trim = other.trim;
      error = other.error;
    endfunction

    function bit [95:0] period();
      return {32'd0, period_ns, period_frac};
    endfunction

    function int width();
      return (fsync_width == 0) ? 1 : int'(fsync_width);
    endfunction

    function bit arm(bit [63:0] start, bit [63:0] now);
      if (start <= now) begin
        armed = 0;
        irq_events[IRQ_START_LATE] = 1;
        return 0;
      end
      schedule = {start, 32'd0};
      foreach (trigger[c]) begin
        trigger[c] = {start + {{32{offset[c][31]}}, offset[c]}, 32'd0};
        integral[c] = 0;
        trim[c] = 0;
        status_known[c] = 0;
      end
      armed = 1;
      return 1;
    endfunction

    function void disarm();
      armed = 0;
    endfunction

    function bit [63:0] schedule_at(bit [63:0] now);
      bit [95:0] instant = schedule;
      bit [95:0] next = instant + period();
      while (now >= next[95:32]) begin
        instant = next;
        next = instant + period();
      end
      return instant[95:32];
    endfunction

    function void advance(bit [63:0] now);
      bit [95:0] next = schedule + period();
      while (now >= next[95:32]) begin
        schedule = next;
        next = schedule + period();
      end
    endfunction

    function longint limit(longint value);
      longint bound = longint'(trim_limit);
      if (value > bound) return bound;
      if (value < -bound) return -bound;
      return value;
    endfunction

    function longint error_of(int c, bit [63:0] stamp, bit [63:0] now);
      longint e;
      longint p;
      longint half;
      advance(now);
      e = longint'(stamp - {{32{offset[c][31]}}, offset[c]} - schedule[95:32]);
      p = longint'(period_ns);
      half = p / 2;
      if (e >= half) e = e - p;
      else if (e < -half) e = e + p;
      if (e > 64'sh7FFFFFFF) e = 64'sh7FFFFFFF;
      if (e < -64'sh80000000) e = -64'sh80000000;
      return e;
    endfunction

    function void apply_error(int c, longint e);
      error[c] = e;
      integral[c] = limit(integral[c] + ((longint'(ki) * e) >>> 16));
      trim[c] = limit(((longint'(kp) * e) >>> 16) + integral[c]);
      updates[c]++;
      status_known[c] = 1;
    endfunction

    function void update(int c, bit [63:0] stamp, bit [63:0] now);
      if (!armed) return;
      apply_error(c, error_of(c, stamp, now));
    endfunction

    // A timestamp that reaches the servo in the ts_clk cycle of an accepted arm is measured against
    // the schedule before the arm and applied after the arm has cleared the integrators. While
    // disarmed it is ignored.
    function bit arm_with_stamp(int c, bit [63:0] stamp, bit [63:0] start, bit [63:0] now);
      bit was_armed = armed;
      longint e = 0;
      if (start <= now) return arm(start, now);
      if (was_armed) e = error_of(c, stamp, now);
      void'(arm(start, now));
      if (was_armed) apply_error(c, e);
      return 1;
    endfunction

    function bit [63:0] next_trigger(int c);
      return trigger[c][95:32];
    endfunction

    // returns 0 when the trigger due at now is more than a period late, which loses the servo
    function bit fire(int c, bit [63:0] now);
      bit [63:0] due = trigger[c][95:32];
      if (now >= due + {32'd0, period_ns}) begin
        armed = 0;
        irq_events[IRQ_TS_LOST] = 1;
        return 0;
      end
      trigger[c] = trigger[c] + period() - {trim[c], 32'd0};
      return 1;
    endfunction

    function bit [6:0] collect_irq();
      bit [6:0] events = irq_events;
      irq_events = '0;
      return events;
    endfunction
  endclass

endpackage
