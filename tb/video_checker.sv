// BT.656 byte checker of one video port
module video_checker (
  input  logic       afe_clk,
  input  logic       vout_clk,
  input  logic [7:0] vout_d,
  input  logic       rst_n,
  input  int         afe_edge,
  input  int         line_event,
  input  int         line_edge,
  input  int         content_frame,
  input  int         content_p,
  input  int         content_line
);

  localparam int MAX_BYTES  = 65536;
  localparam int MAX_FRAMES = 64;
  localparam int RING       = 8;
  localparam int LATENCY    = 80;

  // Expected content of a frame's active lines
  localparam int RULE_OUT           = 0;
  localparam int RULE_PASS          = 1;
  localparam int RULE_LIMIT         = 2;
  localparam int RULE_CHAIN         = 3;
  localparam int RULE_PASS_OR_CHAIN = 4;
  localparam int RULE_ANY           = 5;
  localparam int RULE_NONE          = 6;

  localparam int ST_START = 0;
  localparam int ST_BLANK = 1;
  localparam int ST_CODE  = 2;
  localparam int ST_BODY  = 3;

  string name;
  int errors;
  int messages;
  bit trace;

  logic [7:0] out_bytes [0:MAX_BYTES-1];
  logic [7:0] pass_bytes [0:MAX_BYTES-1];
  int active_length;
  int active_lines;
  int case_frames;
  int limit_y;
  int limit_c;
  int bound_y;
  int bound_c;
  bit bound_check;

  int rule [0:MAX_FRAMES-1];
  int lines_expected [0:MAX_FRAMES-1];
  int lines_compared [0:MAX_FRAMES-1];
  bit partial [0:MAX_FRAMES-1];

  int body_length;
  int body_length_old;
  int body_transition;
  int freerun_length;
  int freerun_skip;
  int last_sav_edge;
  int last_body_edge;
  int blank_from_edge;
  int blank_until_edge;

  int ring_edge [0:RING-1];
  int ring_frame [0:RING-1];
  int ring_p [0:RING-1];
  int ring_line [0:RING-1];
  int ring_used;
  int ring_next;

  bit armed;
  logic [7:0] held_byte;
  int held_edge;
  int byte_edge;
  int state;
  int code_position;
  bit in_line;
  logic [7:0] blank_next;
  bit line_v;
  int body_position;

  int current_frame;
  int last_frame;
  int last_p;
  int frame_lines;
  int frame_chain;
  int chain_next;
  bit chain_started;
  int first_chain_frame;
  bit frame_pass_ok;
  bit frame_chain_ok;
  bit frame_reported;
  int lines_done;
  int lines_checked;
  bit tracking;
  int sav_count;
  int last_line_clocks;
  int latency_max;

  bit line_valid;
  bit line_compare;
  bit line_cut;
  int line_frame;
  int line_p;
  int line_rule;

  initial begin
    name = "video";
    trace = $test$plusargs("video_trace");
    errors = 0;
    messages = 0;
    armed = 0;
    state = ST_START;
    in_line = 0;
    ring_used = 0;
    ring_next = 0;
    active_length = 64;
    active_lines = 1;
    case_frames = 0;
    limit_y = 6;
    limit_c = 6;
    bound_check = 0;
    body_length = 2560;
    body_length_old = 2560;
    body_transition = 0;
    freerun_length = 0;
    freerun_skip = 0;
    last_sav_edge = 0;
    last_body_edge = 0;
    blank_from_edge = 0;
    blank_until_edge = 0;
    latency_max = 0;
    lines_checked = 0;
    lines_done = 0;
    sav_count = 0;
    last_line_clocks = 0;
    restart(RULE_NONE);
  end

  task automatic report(input string text);
    errors++;
    if (messages < 12) begin
      $display("ERROR %s at %0.1f ns: %s", name, $realtime, text);
    end
    messages++;
  endtask

  task automatic load(input string prefix, input int frames, input int length, input int lines);
    $readmemh({prefix, "_out.hex"}, out_bytes);
    $readmemh({prefix, "_pass.hex"}, pass_bytes);
    case_frames = frames;
    active_length = length;
    active_lines = lines;
  endtask

  task automatic set_limits(input int y, input int c);
    limit_y = y;
    limit_c = c;
  endtask

  task automatic set_bound(input int y, input int c);
    bound_y = y;
    bound_c = c;
    bound_check = 1;
  endtask

  // Forget the frame sequence, as after a restart of the stream or a reset
  task automatic restart(input int default_rule);
    tracking = 1;
    lines_done = 0;
    current_frame = -1;
    last_frame = -1;
    last_p = -1;
    frame_lines = 0;
    chain_next = 1;
    chain_started = 0;
    first_chain_frame = -1;
    line_valid = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      rule[f] = default_rule;
      lines_expected[f] = active_lines;
      lines_compared[f] = active_lines;
      partial[f] = 0;
    end
  endtask

  task automatic set_rule(input int frame, input int value);
    if (frame >= 0 && frame < MAX_FRAMES) begin
      rule[frame] = value;
    end
  endtask

  task automatic set_rules_from(input int frame, input int value);
    for (int f = frame < 0 ? 0 : frame; f < MAX_FRAMES; f++) begin
      rule[f] = value;
    end
  endtask

  task automatic set_partial(input int frame);
    if (frame >= 0 && frame < MAX_FRAMES) begin
      partial[frame] = 1;
    end
  endtask

  task automatic set_lines(input int frame, input int expected, input int compared);
    if (frame >= 0 && frame < MAX_FRAMES) begin
      lines_expected[frame] = expected;
      lines_compared[frame] = compared;
    end
  endtask

  task automatic expect_body(input int length);
    body_length_old = body_length;
    body_length = length;
    body_transition = 3;
  endtask

  // Bytes from one clock to another, as in a soft reset, must be blanking
  task automatic expect_blank(input int from_edge, input int until_edge);
    blank_from_edge = from_edge;
    blank_until_edge = until_edge;
  endtask

  task automatic expect_freerun(input int length, input int skip);
    freerun_length = length;
    freerun_skip = skip;
  endtask

  task automatic finish();
    finish_frame();
  endtask

  // Stop judging frames, the one in progress included, until the next restart
  task automatic abandon();
    current_frame = -1;
    tracking = 0;
  endtask

  // Input line events
  always @(line_event) begin
    if (line_event > 0) begin
      ring_edge[ring_next] = line_edge;
      ring_frame[ring_next] = content_frame;
      ring_p[ring_next] = content_p;
      ring_line[ring_next] = content_line;
      ring_next = (ring_next + 1) % RING;
      if (ring_used < RING) begin
        ring_used++;
      end
    end
  end

  // Newest input line whose first active sample came at least 40 clocks ago
  function automatic int lookup(input int edge_now);
    int index;
    for (int k = 0; k < ring_used; k++) begin
      index = (ring_next - 1 - k + RING) % RING;
      if (ring_edge[index] <= edge_now - 40) begin
        return edge_now - ring_edge[index] > 400 ? -1 : index;
      end
    end
    return -1;
  endfunction

  always @(negedge rst_n) begin
    state = ST_START;
    in_line = 0;
    line_valid = 0;
    current_frame = -1;
    body_length = 2560;
    body_transition = 0;
    freerun_length = 0;
  end

  // A gate-level run starts from random register and variable values, so an
  // edge of rst_n at time zero is no reset and arms nothing
  always @(posedge rst_n) begin
    if ($time > 0) begin
      armed = 1;
    end
  end

  // The recorder takes on each rising edge of vout_clk the byte launched one
  // clock before, so the byte is held from the falling edge of afe_clk to
  // avoid a race with the launch at that same edge.
  always @(negedge afe_clk) begin
    held_byte = vout_d;
    held_edge = afe_edge;
  end

  always @(posedge vout_clk) begin
    if (armed && rst_n === 1'b1) begin
      byte_edge = held_edge;
      take(held_byte);
    end
  end

  task automatic take(input logic [7:0] value);
    if ($isunknown(value)) begin
      report($sformatf("unknown byte %b", value));
      return;
    end
    case (state)
      ST_START: begin
        if (value != 8'h10) begin
          state = ST_BLANK;
          blank_next = 8'h80;
          take_blank(value);
        end
      end
      ST_BLANK: take_blank(value);
      ST_CODE: take_code(value);
      default: begin
        if (value == 8'hFF) begin
          end_body();
          state = ST_CODE;
          code_position = 1;
        end else begin
          take_body(value);
        end
      end
    endcase
  endtask

  task automatic take_blank(input logic [7:0] value);
    if (value == 8'hFF) begin
      state = ST_CODE;
      code_position = 1;
    end else begin
      if (value != blank_next) begin
        report($sformatf("blanking byte %02x, expected %02x", value, blank_next));
      end
      blank_next = blank_next == 8'h80 ? 8'h10 : 8'h80;
    end
  endtask

  task automatic take_code(input logic [7:0] value);
    logic v;
    logic h;
    if (code_position < 3) begin
      if (value != 8'h00) begin
        report($sformatf("byte %0d of a timing code is %02x", code_position, value));
        state = ST_BLANK;
        blank_next = 8'h80;
        in_line = 0;
      end
      code_position++;
      return;
    end

    v = value[5];
    h = value[4];
    if (value[7:6] != 2'b10 || value[3:0] != {v ^ h, h, v, v ^ h}) begin
      report($sformatf("timing code XY %02x is malformed", value));
    end

    if (in_line) begin
      if (!h) begin
        report("SAV where EAV was due");
      end else if (v != line_v) begin
        report($sformatf("EAV has V = %0d, its SAV had %0d", v, line_v));
      end
      end_line();
    end else if (h) begin
      report("EAV without SAV");
      end_line();
    end else begin
      state = ST_BODY;
      in_line = 1;
      line_v = v;
      body_position = 0;
      measure_line();
      if (trace) begin
        $display("%s: SAV V=%0d at clock %0d, last input line %0d at clock %0d (frame %0d p %0d)", name, v, byte_edge,
                 ring_line[(ring_next + RING - 1) % RING] + 1, ring_edge[(ring_next + RING - 1) % RING],
                 ring_frame[(ring_next + RING - 1) % RING], ring_p[(ring_next + RING - 1) % RING]);
      end
    end
  endtask

  // Lines are measured from SAV to SAV, which a change of ACTIVE_LENGTH does not move
  task automatic measure_line();
    int clocks;
    clocks = byte_edge - last_sav_edge;
    last_line_clocks = clocks;
    sav_count++;
    if (freerun_length > 0) begin
      if (freerun_skip > 0) begin
        freerun_skip--;
      end else if (clocks != freerun_length) begin
        report($sformatf("free-running line of %0d clocks, expected %0d", clocks, freerun_length));
      end
    end
    last_sav_edge = byte_edge;
  endtask

  task automatic end_line();
    state = ST_BLANK;
    blank_next = 8'h80;
    in_line = 0;
    if (body_transition > 0) begin
      body_transition--;
    end
  endtask

  task automatic end_body();
    if (!line_v) begin
      if (body_position != 2 * active_length) begin
        report($sformatf("active line of %0d bytes, expected %0d", body_position, 2 * active_length));
      end
      if (line_valid) begin
        lines_checked++;
        frame_lines++;
      end
      line_valid = 0;
    end else if (body_position != body_length && !(body_transition > 0 && body_position == body_length_old)) begin
      report($sformatf("blank line of %0d bytes between SAV and EAV, expected %0d", body_position, body_length));
    end
  endtask

  task automatic take_body(input logic [7:0] value);
    if (line_v) begin
      if (body_position == 0) begin
        check_blank_line();
      end
      if (value != (body_position % 2 == 0 ? 8'h80 : 8'h10)) begin
        report($sformatf("byte %0d of a blank line is %02x", body_position, value));
      end
    end else begin
      if (body_position == 0) begin
        last_body_edge = byte_edge;
        start_line();
      end
      if (byte_edge >= blank_from_edge && byte_edge < blank_until_edge) begin
        if (value != (body_position % 2 == 0 ? 8'h80 : 8'h10)) begin
          report($sformatf("byte %0d of an active line is %02x during a soft reset", body_position, value));
        end
      end else if (line_compare) begin
        compare(value);
      end
    end
    body_position++;
  endtask

  // A blank line that carries an active input line of a frame that must be complete
  task automatic check_blank_line();
    int found;
    int frame;
    found = lookup(byte_edge);
    if (tracking && found >= 0 && byte_edge - ring_edge[found] == LATENCY && ring_p[found] >= 0) begin
      frame = ring_frame[found];
      if (frame < MAX_FRAMES && rule[frame] != RULE_NONE && rule[frame] != RULE_ANY && !partial[frame]) begin
        report($sformatf("line %0d of frame %0d came out blank", ring_p[found], frame));
      end
    end
  endtask

  task automatic start_line();
    int found;
    int latency;
    int frame;
    int p;
    line_valid = 0;
    line_compare = 0;
    line_cut = 0;
    if (!tracking) begin
      return;
    end
    found = lookup(byte_edge);
    if (found < 0) begin
      report($sformatf("active line at clock %0d follows no input line", byte_edge));
      return;
    end

    latency = byte_edge - ring_edge[found];
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency != LATENCY) begin
      report($sformatf("first active byte %0d clocks after the next line's first active sample, expected %0d", latency, LATENCY));
    end

    frame = ring_frame[found];
    p = ring_p[found];
    if (p < 0) begin
      report($sformatf("active line carries input line %0d, which was not active", ring_line[found]));
      return;
    end
    if (frame >= MAX_FRAMES || frame >= case_frames) begin
      report($sformatf("active line of frame %0d, beyond the case", frame));
      return;
    end

    if (frame != current_frame) begin
      if (frame < last_frame) begin
        report($sformatf("frame %0d after frame %0d", frame, last_frame));
      end
      finish_frame();
      begin_frame(frame);
      if (p != 0) begin
        report($sformatf("frame %0d begins with line %0d", frame, p));
      end
    end else if (p != last_p + 1) begin
      report($sformatf("line %0d of frame %0d follows line %0d", p, frame, last_p));
    end
    last_p = p;

    line_frame = frame;
    line_p = p;
    line_rule = rule[frame];
    line_valid = 1;
    if (line_rule == RULE_NONE) begin
      report($sformatf("line %0d of frame %0d came out, but the frame must carry no active line", p, frame));
    end
    line_compare = p < lines_compared[frame] && line_rule != RULE_ANY && line_rule != RULE_NONE;
  endtask

  task automatic begin_frame(input int frame);
    current_frame = frame;
    frame_lines = 0;
    last_p = -1;
    frame_chain = chain_next;
    frame_pass_ok = 1;
    frame_chain_ok = 1;
    frame_reported = 0;
    if ((rule[frame] == RULE_CHAIN || rule[frame] == RULE_PASS_OR_CHAIN) && frame_chain >= case_frames) begin
      report($sformatf("frame %0d needs output frame %0d of the case, which has %0d", frame, frame_chain, case_frames));
    end
  endtask

  task automatic finish_frame();
    int need;
    int frame_rule;
    if (current_frame < 0) begin
      return;
    end
    frame_rule = rule[current_frame];
    need = lines_expected[current_frame];
    if (frame_rule != RULE_ANY && frame_rule != RULE_NONE) begin
      if (partial[current_frame] ? frame_lines > need : frame_lines != need) begin
        report($sformatf("frame %0d carried %0d active lines, expected %0d", current_frame, frame_lines, need));
      end
    end
    case (frame_rule)
      RULE_OUT: chain_next = current_frame + 1;
      RULE_PASS: chain_next = 1;
      RULE_CHAIN: chain_next = frame_chain + 1;
      RULE_PASS_OR_CHAIN: begin
        if (frame_chain_ok && (chain_started || !frame_pass_ok)) begin
          if (!chain_started) begin
            first_chain_frame = current_frame;
          end
          chain_started = 1;
          chain_next = frame_chain + 1;
        end else begin
          chain_next = 1;
        end
      end
      default: ;
    endcase
    lines_done += frame_lines;
    last_frame = current_frame;
    current_frame = -1;
  endtask

  task automatic compare(input logic [7:0] value);
    int index;
    int chain_index;
    bit luma;
    bit mismatch;
    logic [7:0] expected;
    int distance;
    index = (line_frame * active_lines + line_p) * 2 * active_length + body_position;
    chain_index = (frame_chain * active_lines + line_p) * 2 * active_length + body_position;
    luma = body_position % 2 == 1;
    if (index >= MAX_BYTES || chain_index >= MAX_BYTES) begin
      report("expected byte beyond the case");
      line_compare = 0;
      return;
    end

    if (line_cut) begin
      if (value != (luma ? 8'h10 : 8'h80)) begin
        report($sformatf("byte %0d of cut line %0d of frame %0d is %02x, not blanking", body_position, line_p, line_frame, value));
        line_compare = 0;
      end
      return;
    end

    distance = value > pass_bytes[index] ? value - pass_bytes[index] : pass_bytes[index] - value;
    mismatch = 0;
    expected = out_bytes[index];
    case (line_rule)
      RULE_OUT: mismatch = value != out_bytes[index];
      RULE_PASS: begin
        expected = pass_bytes[index];
        mismatch = value != expected;
      end
      RULE_LIMIT: begin
        expected = pass_bytes[index];
        mismatch = distance > (luma ? limit_y : limit_c);
      end
      RULE_CHAIN: begin
        expected = out_bytes[chain_index];
        mismatch = value != expected;
      end
      RULE_PASS_OR_CHAIN: begin
        expected = out_bytes[chain_index];
        if (value != pass_bytes[index] || chain_started) begin
          frame_pass_ok = 0;
        end
        if (value != out_bytes[chain_index]) begin
          frame_chain_ok = 0;
        end
        mismatch = !frame_pass_ok && !frame_chain_ok && !frame_reported;
        frame_reported = frame_reported || mismatch;
      end
      default: ;
    endcase

    if (mismatch && partial[line_frame] && value == (luma ? 8'h10 : 8'h80)) begin
      line_cut = 1;
      return;
    end
    if (mismatch) begin
      report($sformatf("frame %0d line %0d byte %0d is %02x, expected %02x (pass-through %02x, rule %0d)",
                       line_frame, line_p, body_position, value, expected, pass_bytes[index], line_rule));
    end
    if (bound_check && distance > (luma ? bound_y : bound_c)) begin
      report($sformatf("frame %0d line %0d byte %0d is %0d codes from the pass-through picture", line_frame, line_p, body_position, distance));
    end
  endtask

endmodule
