module lampang_vec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RECORDS = 16384;
  localparam int TAGS = 16384;
  localparam int ERRORS_SHOWN = 40;
  localparam int RUN_CYCLES_MAX = 400000;
  localparam int RING_FRAME_TIMEOUT = 600;
  localparam int PAIR_SETTLE = 40;
  localparam int POWER_UP_IDLE = 40;
  localparam int GATHER_LATENCY_LIMIT = 21;
  // regression floors of the workload's figures: those of the built dispatch
  // at collector depth 3. they lie below the specification's 6,000 and
  // 4,000, which the sign-off goals check judges; a change that lowers
  // either figure fails here until the floor is restated with its reason.
  localparam int EW_FLOOR = 5153;
  localparam int GATHER_FLOOR = 3496;

  localparam logic [7:0] KIND_UOP = 8'h01;
  localparam logic [7:0] KIND_MASK = 8'h02;
  localparam logic [7:0] KIND_LOAD = 8'h03;
  localparam logic [7:0] KIND_STORE = 8'h04;
  localparam logic [7:0] KIND_RING = 8'h05;
  localparam logic [7:0] KIND_RING_RESET = 8'h06;
  localparam logic [7:0] KIND_PHASE = 8'h10;
  localparam logic [7:0] KIND_SYNC = 8'h11;
  localparam logic [7:0] KIND_CORE_RESET = 8'h12;
  localparam logic [7:0] KIND_RESET_PAIR = 8'h13;
  localparam logic [7:0] KIND_END = 8'hff;

  localparam int PHASE_NO_GAPS = 1;
  localparam int PHASE_FIRST_CYCLE = 2;
  localparam int PHASE_MEASURE = 4;
  localparam int PHASE_LOADS_LAST = 8;

  localparam int FIGURE_EW = 1;
  localparam int FIGURE_GATHER = 2;
  localparam int FIGURE_LATENCY = 3;

  localparam int RING_ALT = 1;
  localparam int RING_ANY_DATA = 2;
  localparam int RING_IN_CORE_RESET = 4;
  localparam int RING_AFTER_CORE_RESET = 8;
  localparam int RING_DROPPED = 16;
  localparam int RING_GAP = 32;
  localparam int RING_PROMPT = 64;

  localparam int TAG_IDLE = 0;
  localparam int TAG_IN_FLIGHT = 1;
  localparam int TAG_DONE = 2;
  localparam int TAG_LOST = 3;

  // clocks and resets
  real core_period;
  real ring_period;
  real ring_phase;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  bit ring_running = 1'b1;
  bit ring_level = 1'b0;
  real ring_last_rise = 0.0;

  // dut ports
  logic sq_uop_valid = 1'b0;
  logic sq_uop_ready;
  logic [63:0] sq_uop_data = '0;
  logic [31:0] sq_scalar = '0;
  logic sq_mask_valid = 1'b0;
  logic sq_mask_ready;
  logic [127:0] sq_mask_data = '0;
  logic sq_cpl_valid;
  logic [15:0] sq_cpl_data;
  logic ls_ld_valid = 1'b0;
  logic ls_ld_ready;
  logic [255:0] ls_ld_data = '0;
  logic ls_st_valid;
  logic ls_st_ready = 1'b0;
  logic [255:0] ls_st_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

  lampang_vec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .sq_uop_valid(sq_uop_valid),
    .sq_uop_ready(sq_uop_ready),
    .sq_uop_data(sq_uop_data),
    .sq_scalar(sq_scalar),
    .sq_mask_valid(sq_mask_valid),
    .sq_mask_ready(sq_mask_ready),
    .sq_mask_data(sq_mask_data),
    .sq_cpl_valid(sq_cpl_valid),
    .sq_cpl_data(sq_cpl_data),
    .ls_ld_valid(ls_ld_valid),
    .ls_ld_ready(ls_ld_ready),
    .ls_ld_data(ls_ld_data),
    .ls_st_valid(ls_st_valid),
    .ls_st_ready(ls_st_ready),
    .ls_st_data(ls_st_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  int seed;
  int errors = 0;
  int checked_completions = 0;
  int checked_beats = 0;
  int checked_frames = 0;
  int checked_first_cycle = 0;
  int checked_idle = 0;
  int checked_prompt = 0;

  // A write of node 0's hold bit with no handshake running takes the core
  // copy within one ring cycle and four core cycles of the ring edge that
  // takes its data byte, and sq_uop_ready falls in the cycle after. A frame
  // flagged RING_PROMPT sets hold so; from that bound until the next frame is
  // sent, which clears hold again, no micro-op may be accepted, and micro-ops
  // must still be waiting at the port when that frame is sent.
  int prompt_writes = 0;
  bit prompt_send = 1'b0;
  bit prompt_active = 1'b0;
  bit prompt_late = 1'b0;
  real prompt_taken = 0.0;
  real prompt_deadline = 0.0;

  int cycle = 0;
  int ring_cycle = 0;
  bit finished = 1'b0;
  // one random stream per port, so that the order in which the simulator
  // runs the port processes never changes what each port draws
  localparam int STREAM_UOP = 0;
  localparam int STREAM_MASK = 1;
  localparam int STREAM_LOAD = 2;
  localparam int STREAM_STORE = 3;
  int unsigned random_state [4];

  logic [551:0] cases [RECORDS];

  // phase state
  bit streams_on = 1'b0;
  bit restart = 1'b0;
  bit flush = 1'b0;
  bit ring_go = 1'b0;
  int phase_number = 0;
  int phase_start = 0;
  int phase_flags = 0;
  int phase_figure = 0;
  int phase_idle = 0;
  int phase_blocked = 0;
  int phase_watchdog = 0;
  int uop_gap = 0;
  int mask_gap = 0;
  int load_gap = 0;
  int store_stall = 0;
  int phase_uops = 0;
  int phase_accepted = 0;
  int phase_completed = 0;
  int phase_other_uops = 0;
  int phase_other_completed = 0;
  int phase_elements = 0;
  int phase_first_accept = -1;
  int phase_last_completion = 0;
  int phase_tags[$];
  int store_beats_seen = 0;

  logic [95:0] uop_queue[$];
  logic [127:0] mask_queue[$];
  logic [255:0] load_queue[$];
  logic [551:0] store_queue[$];
  logic [551:0] ring_items[$];

  int tag_state [TAGS];
  logic [1:0] tag_status [TAGS];
  int tag_elements [TAGS];
  logic [2:0] tag_class [TAGS];
  int tag_overtakes [TAGS];
  int load_beats_owed = 0;

  // reporting
  task automatic fail(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR %s phase %0d cycle %0d: %s", test_name, phase_number, cycle, message);
    end
    if (errors == ERRORS_SHOWN) begin
      $display("ERROR %s: further errors not shown", test_name);
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("%s: %0d completions, %0d store beats, %0d ring frames and %0d first-cycle transfers checked",
               test_name, checked_completions, checked_beats, checked_frames, checked_first_cycle);
      if (checked_idle != 0) begin
        $display("%s: sq_uop_ready checked on %0d idle cycles after core resets", test_name, checked_idle);
      end
      if (prompt_writes != 0) begin
        if (checked_prompt != prompt_writes) begin
          fail($sformatf("%0d of %0d hold writes with no handshake running were timed",
                         checked_prompt, prompt_writes));
        end
        $display("%s: %0d hold writes with no handshake running timed at the micro-op port",
                 test_name, checked_prompt);
      end
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%s: %0d errors", test_name, errors);
        $display("BENCH FAIL");
        // the simulator exits non-zero only on $error
        $error("%s failed", test_name);
      end
      $finish;
    end
  endtask

  function automatic int unsigned random_word(input int stream);
    random_state[stream] ^= random_state[stream] << 13;
    random_state[stream] ^= random_state[stream] >> 17;
    random_state[stream] ^= random_state[stream] << 5;
    return random_state[stream];
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return (random_word(stream) % 100) < percent;
  endfunction

  function automatic logic [255:0] random_bits(input int stream);
    logic [255:0] bits;
    for (int i = 0; i < 8; i++) bits[32*i +: 32] = random_word(stream);
    return bits;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    // ring_clk runs 0.75% slow of 4 periods, with an odd phase, so that its
    // edges never line up with core_clk
    ring_period = 4.03 * core_period;
    ring_phase = 1.37 * core_period;
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      // a stopped ring_clk is gated low and not restarted with a new phase,
      // so its edges stay on the grid that never meets a core_clk edge
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0);
          ring_level = ~ring_level;
          if (ring_level) ring_last_rise = $realtime;
          ring_clk = ring_level && ring_running;
        end
      end
    join_none
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > RUN_CYCLES_MAX) begin
      fail("run watchdog expired");
      finish_run();
    end
  end

  // reset behaviour at the ports
  always @(posedge core_clk) begin
    if (!core_rst_n && cycle > 2) begin
      if (sq_uop_ready) fail("sq_uop_ready high during core reset");
      if (sq_mask_ready) fail("sq_mask_ready high during core reset");
      if (ls_ld_ready) fail("ls_ld_ready high during core reset");
      if (sq_cpl_valid) fail("sq_cpl_valid high during core reset");
      if (ls_st_valid) fail("ls_st_valid high during core reset");
    end
  end

  // core cycle of the first ring edge of each ring reset
  int ring_reset_cycle = 0;
  bit ring_reset_seen = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n && !ring_reset_seen) ring_reset_cycle <= cycle;
    ring_reset_seen <= !ring_rst_n;
  end

  // idle micro-op port after a core reset
  bit ready_watch = 1'b0;
  int ready_watch_start = 0;
  int ready_low = 0;
  string reset_order = "";

  always @(posedge core_clk) begin
    if (ready_watch) begin
      checked_idle++;
      if (!sq_uop_ready) begin
        if (ready_low == 0) begin
          fail($sformatf("%s: sq_uop_ready low on idle cycle %0d after the core reset, ring reset %0s",
                         reset_order, cycle - ready_watch_start + 1, ring_rst_n ? "ended" : "asserted"));
        end
        ready_low++;
      end
    end
  end

  task automatic watch_ready(input string order);
    reset_order = order;
    ready_watch = 1'b1;
    ready_watch_start = cycle;
    ready_low = 0;
  endtask

  task automatic end_ready_watch();
    if (ready_low > 1) begin
      fail($sformatf("%s: sq_uop_ready low on %0d of %0d idle cycles after the core reset",
                     reset_order, ready_low, cycle - ready_watch_start));
    end
    ready_watch = 1'b0;
  endtask

  // micro-op port
  bit uop_first_check = 1'b0;

  task automatic accept_uop(input logic [95:0] entry);
    int tag;
    tag = int'(entry[46:33]);
    if (tag_state[tag] != TAG_IDLE) begin
      fail($sformatf("micro-op tag %0d accepted twice", tag));
    end
    tag_state[tag] = TAG_IN_FLIGHT;
    phase_accepted++;
    if (phase_first_accept < 0) phase_first_accept = cycle;
    if (cycle - phase_start < phase_blocked) begin
      fail($sformatf("micro-op tag %0d accepted %0d cycles into the phase while hold is set",
                     tag, cycle - phase_start));
    end
    // the first late micro-op of each write fails; a tolerance of 2 ps
    // covers the rounding of the clocks' half periods
    if (prompt_active && !prompt_late && $realtime > prompt_deadline + 0.002) begin
      prompt_late = 1'b1;
      fail($sformatf("micro-op tag %0d accepted %.3f ns after the ring edge that took a hold write's data byte with no handshake running, beyond one ring cycle and four core cycles",
                     tag, $realtime - prompt_taken));
    end
    if (tag_class[tag] == 3'd4 && tag_status[tag] == 2'd0) begin
      load_beats_owed += 16;
    end
  endtask

  always @(posedge core_clk) begin
    bit moved;
    logic [255:0] junk;
    moved = sq_uop_valid && sq_uop_ready && core_rst_n;
    if (moved && uop_queue.size() != 0) begin
      accept_uop(uop_queue.pop_front());
    end
    if (uop_first_check) begin
      if (!moved) fail("sq_uop_ready low in the first cycle after the core reset");
      checked_first_cycle++;
      uop_first_check <= 1'b0;
    end
    if (restart || flush) begin
      sq_uop_valid <= 1'b0;
      if (restart && uop_queue.size() != 0) begin
        sq_uop_valid <= 1'b1;
        {sq_scalar, sq_uop_data} <= uop_queue[0];
        uop_first_check <= 1'b1;
      end
    end else if (moved || !sq_uop_valid) begin
      sq_uop_valid <= 1'b0;
      junk = random_bits(STREAM_UOP);
      {sq_scalar, sq_uop_data} <= junk[95:0];
      if (streams_on && uop_queue.size() != 0 && !chance(STREAM_UOP, uop_gap)) begin
        sq_uop_valid <= 1'b1;
        {sq_scalar, sq_uop_data} <= uop_queue[0];
      end
    end
  end

  // mask port
  bit mask_first_check = 1'b0;

  always @(posedge core_clk) begin
    bit moved;
    logic [255:0] junk;
    moved = sq_mask_valid && sq_mask_ready && core_rst_n;
    if (moved && mask_queue.size() != 0) begin
      void'(mask_queue.pop_front());
    end
    if (mask_first_check) begin
      if (!moved) fail("sq_mask_ready low in the first cycle after the core reset");
      checked_first_cycle++;
      mask_first_check <= 1'b0;
    end
    if (restart || flush) begin
      sq_mask_valid <= 1'b0;
      if (restart && mask_queue.size() != 0) begin
        sq_mask_valid <= 1'b1;
        sq_mask_data <= mask_queue[0];
        mask_first_check <= 1'b1;
      end
    end else if (moved || !sq_mask_valid) begin
      sq_mask_valid <= 1'b0;
      junk = random_bits(STREAM_MASK);
      sq_mask_data <= junk[127:0];
      if (streams_on && mask_queue.size() != 0 && !chance(STREAM_MASK, mask_gap)) begin
        sq_mask_valid <= 1'b1;
        sq_mask_data <= mask_queue[0];
      end
    end
  end

  // load port
  // in a loads-last phase no beat is offered before every other micro-op of
  // the phase has completed, so those must issue and finish past the loads
  function automatic bit loads_allowed();
    return (phase_flags & PHASE_LOADS_LAST) == 0 || phase_other_completed == phase_other_uops;
  endfunction

  always @(posedge core_clk) begin
    bit moved;
    moved = ls_ld_valid && ls_ld_ready && core_rst_n;
    if (ls_ld_ready && core_rst_n && load_beats_owed <= 0) begin
      fail("ls_ld_ready high with no load micro-op owed a beat");
    end
    if (moved && load_queue.size() != 0) begin
      void'(load_queue.pop_front());
      load_beats_owed--;
    end
    if (restart || flush) begin
      ls_ld_valid <= 1'b0;
      if (restart && load_queue.size() != 0) begin
        ls_ld_valid <= 1'b1;
        ls_ld_data <= load_queue[0];
      end
    end else if (moved || !ls_ld_valid) begin
      ls_ld_valid <= 1'b0;
      ls_ld_data <= random_bits(STREAM_LOAD);
      if (streams_on && load_queue.size() != 0 && loads_allowed() && !chance(STREAM_LOAD, load_gap)) begin
        ls_ld_valid <= 1'b1;
        ls_ld_data <= load_queue[0];
      end
    end
  end

  // store port
  bit store_held = 1'b0;
  logic [255:0] store_held_data = '0;

  task automatic check_store_beat(input logic [255:0] seen);
    logic [551:0] expected;
    logic [7:0] either;
    logic [7:0] unchecked;
    logic [31:0] element;
    logic [31:0] first;
    logic [31:0] second;
    if (store_queue.size() == 0) begin
      fail($sformatf("store beat %0h with none expected", seen));
      return;
    end
    expected = store_queue.pop_front();
    either = expected[519:512];
    unchecked = expected[527:520];
    for (int i = 0; i < 8; i++) begin
      element = seen[32*i +: 32];
      first = expected[32*i +: 32];
      second = expected[256 + 32*i +: 32];
      if (unchecked[i]) continue;
      if (element == first) continue;
      if (either[i] && element == second) continue;
      if (either[i]) begin
        fail($sformatf("store beat %0d element %0d: expected %08h or %08h, seen %08h",
                       store_beats_seen % 16, i, first, second, element));
      end else begin
        fail($sformatf("store beat %0d of store %0d in phase, element %0d: expected %08h, seen %08h",
                       store_beats_seen % 16, store_beats_seen / 16, i, first, element));
      end
    end
    store_beats_seen++;
    checked_beats++;
  endtask

  always @(posedge core_clk) begin
    bit moved;
    moved = ls_st_valid && ls_st_ready && core_rst_n;
    if (store_held && core_rst_n && !flush) begin
      if (!ls_st_valid) fail("ls_st_valid fell before its beat was taken");
      else if (ls_st_data != store_held_data) fail("ls_st_data changed while its beat waited");
    end
    if (moved) check_store_beat(ls_st_data);
    store_held <= ls_st_valid && !moved && core_rst_n;
    store_held_data <= ls_st_data;
    if (restart) begin
      ls_st_ready <= 1'b1;
    end else begin
      ls_st_ready <= !chance(STREAM_STORE, store_stall);
    end
  end

  // completions
  always @(posedge core_clk) begin
    int tag;
    if (sq_cpl_valid && core_rst_n) begin
      tag = int'(sq_cpl_data[13:0]);
      case (tag_state[tag])
        TAG_IN_FLIGHT: begin
          if (sq_cpl_data[15:14] != tag_status[tag]) begin
            fail($sformatf("completion of tag %0d: expected status %0d, seen %0d",
                           tag, tag_status[tag], sq_cpl_data[15:14]));
          end
          if (tag_overtakes[tag] >= 0 && tag_state[tag_overtakes[tag]] == TAG_DONE) begin
            fail($sformatf("completion of tag %0d came after that of tag %0d, which it must overtake",
                           tag, tag_overtakes[tag]));
          end
          tag_state[tag] = TAG_DONE;
          phase_completed++;
          if (tag_class[tag] != 3'd4) phase_other_completed++;
          checked_completions++;
          phase_last_completion = cycle;
        end
        TAG_DONE: fail($sformatf("completion of tag %0d seen twice", tag));
        TAG_LOST: fail($sformatf("completion of tag %0d, lost in a core reset", tag));
        default: fail($sformatf("completion of tag %0d, never accepted", tag));
      endcase
    end
  end

  // configuration ring
  localparam int RING_IDLE = 0;
  localparam int RING_START = 1;
  localparam int RING_DATA = 2;
  localparam int RING_WAIT = 3;
  localparam int RING_RESET = 4;

  int ring_state = RING_IDLE;
  int ring_position = 0;
  int ring_timer = 0;
  int ring_last_header = 0;
  logic [551:0] ring_item = '0;
  bit ring_expect = 1'b0;
  bit ring_got_header = 1'b0;
  bit ring_returned = 1'b0;

  function automatic bit ring_done();
    return ring_state == RING_IDLE && ring_position >= ring_items.size();
  endfunction

  task automatic ring_send_header(input logic [551:0] item);
    if (prompt_active) begin
      if (uop_queue.size() == 0) begin
        fail("no micro-op waited at the port through a timed hold write");
      end else begin
        checked_prompt++;
      end
      prompt_active = 1'b0;
    end
    ring_in_valid <= 1'b1;
    ring_in_data <= item[519:512];
    ring_last_header = ring_cycle;
    ring_timer = 0;
    // with a gap before the data byte the header can leave the ring first
    if ((item[535:528] & RING_GAP) != 0) ring_expect = 1'b1;
    ring_state = RING_DATA;
  endtask

  task automatic ring_check_byte(input logic [7:0] value);
    logic [7:0] flags;
    logic [7:0] header;
    logic [7:0] data;
    logic [7:0] other;
    flags = ring_item[535:528];
    header = ring_item[7:0];
    data = ring_item[15:8];
    other = ring_item[23:16];
    if (!ring_expect) begin
      fail($sformatf("ring_out byte %02h with no frame on the ring", value));
      return;
    end
    if (!ring_got_header) begin
      ring_got_header = 1'b1;
      if (value != header) begin
        fail($sformatf("ring frame %02h %02h: expected header %02h out, seen %02h",
                       ring_item[519:512], ring_item[527:520], header, value));
      end
      if ((flags & RING_AFTER_CORE_RESET) != 0 && !core_rst_n) begin
        fail("ring frame returned while the core was still in reset");
      end
      return;
    end
    if ((flags & RING_ANY_DATA) == 0 && value != data
        && !((flags & RING_ALT) != 0 && value == other)) begin
      if ((flags & RING_ALT) != 0) begin
        fail($sformatf("ring frame %02h %02h: expected data %02h or %02h out, seen %02h",
                       ring_item[519:512], ring_item[527:520], data, other, value));
      end else begin
        fail($sformatf("ring frame %02h %02h: expected data %02h out, seen %02h",
                       ring_item[519:512], ring_item[527:520], data, value));
      end
    end
    ring_expect = 1'b0;
    ring_got_header = 1'b0;
    ring_position++;
    checked_frames++;

    // a frame that is back before its data byte was sent still gets that
    // byte, so that the nodes stay in step. A byte it pushes out later then
    // fails as one with no frame.
    if (ring_state == RING_DATA) begin
      fail($sformatf("ring frame %02h %02h: data out before the data byte was sent",
                     ring_item[519:512], ring_item[527:520]));
      ring_returned = 1'b1;
    end else begin
      ring_state = RING_IDLE;
    end
  endtask

  always @(posedge ring_clk) begin
    logic [7:0] flags;
    ring_cycle <= ring_cycle + 1;
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    if (ring_cycle == 3) ring_rst_n <= 1'b1;

    if (!ring_rst_n && ring_cycle > 2) begin
      if (ring_out_valid) fail("ring_out_valid high during ring reset");
    end else if (ring_out_valid && ring_rst_n) begin
      ring_check_byte(ring_out_data);
    end

    // the data byte driven at the last edge is taken at this one
    if (prompt_send) begin
      prompt_taken = $realtime;
      prompt_deadline = $realtime + ring_period + 4.0 * core_period;
      prompt_active = 1'b1;
      prompt_late = 1'b0;
      prompt_send = 1'b0;
    end

    flags = ring_item[551:544] == KIND_RING ? ring_item[535:528] : 8'h00;
    case (ring_state)
      RING_IDLE: begin
        if (ring_go && ring_position < ring_items.size()) begin
          ring_item = ring_items[ring_position];
          ring_state = RING_START;
        end
      end
      RING_START: begin
        if (cycle - phase_start >= int'(ring_item[47:32])
            && ((flags & RING_IN_CORE_RESET) == 0 || !core_rst_n)) begin
          if (ring_item[551:544] == KIND_RING) begin
            ring_send_header(ring_item);
          end else if (ring_cycle - ring_last_header >= int'(ring_item[527:512])) begin
            ring_rst_n <= 1'b0;
            ring_timer = int'(ring_item[543:528]);
            ring_expect = 1'b0;
            ring_got_header = 1'b0;
            ring_state = RING_RESET;
          end
        end
      end
      RING_DATA: begin
        if ((flags & RING_GAP) != 0 && ring_timer < int'(ring_item[63:48])) begin
          ring_timer++;
        end else begin
          ring_in_valid <= 1'b1;
          ring_in_data <= ring_item[527:520];
          ring_timer = 0;
          if ((flags & RING_PROMPT) != 0) begin
            prompt_send = 1'b1;
            prompt_writes++;
          end
          if (ring_returned) begin
            ring_returned = 1'b0;
            ring_state = RING_IDLE;
          end else if ((flags & RING_DROPPED) != 0) begin
            ring_position++;
            ring_state = RING_IDLE;
            if (ring_position < ring_items.size()) begin
              ring_item = ring_items[ring_position];
              ring_state = RING_START;
            end
          end else begin
            ring_expect = 1'b1;
            ring_state = RING_WAIT;
          end
        end
      end
      RING_WAIT: begin
        ring_timer++;
        if (ring_timer > RING_FRAME_TIMEOUT) begin
          fail($sformatf("ring frame %02h %02h did not return in %0d ring cycles",
                         ring_item[519:512], ring_item[527:520], RING_FRAME_TIMEOUT));
          ring_expect = 1'b0;
          ring_got_header = 1'b0;
          ring_position++;
          ring_state = RING_IDLE;
        end
      end
      RING_RESET: begin
        ring_timer--;
        if (ring_timer <= 0) begin
          ring_rst_n <= 1'b1;
          ring_position++;
          ring_state = RING_IDLE;
          // the next frame starts in the first ring cycle after the reset
          if (ring_position < ring_items.size()
              && ring_items[ring_position][551:544] == KIND_RING) begin
            ring_item = ring_items[ring_position];
            ring_send_header(ring_item);
          end
        end
      end
      default: ring_state = RING_IDLE;
    endcase
  end

  // case file
  function automatic logic [7:0] kind_of(input int index);
    return cases[index][551:544];
  endfunction

  // one phase into the port queues, index left at its end record
  task automatic load_phase(inout int index);
    logic [551:0] entry;
    int tag;
    entry = cases[index];
    if (entry[551:544] != KIND_PHASE) begin
      fail($sformatf("case record %0d is not the start of a phase", index));
      finish_run();
    end
    phase_number++;
    phase_flags = int'(entry[519:512]);
    phase_figure = int'(entry[527:520]);
    phase_idle = int'(entry[15:0]);
    phase_blocked = int'(entry[31:16]);
    uop_gap = (phase_flags & PHASE_NO_GAPS) != 0 ? 0 : int'(entry[39:32]);
    mask_gap = (phase_flags & PHASE_NO_GAPS) != 0 ? 0 : int'(entry[47:40]);
    load_gap = int'(entry[55:48]);
    store_stall = int'(entry[63:56]);
    phase_watchdog = int'(entry[95:64]);
    phase_uops = 0;
    phase_accepted = 0;
    phase_completed = 0;
    phase_other_uops = 0;
    phase_other_completed = 0;
    phase_elements = 0;
    phase_first_accept = -1;
    phase_last_completion = 0;
    phase_tags.delete();
    store_beats_seen = 0;
    uop_queue.delete();
    mask_queue.delete();
    load_queue.delete();
    store_queue.delete();
    if (!ring_done()) fail("ring frames of the last phase still on the ring");
    ring_items.delete();
    ring_position = 0;
    index++;
    while (kind_of(index) != KIND_SYNC && kind_of(index) != KIND_CORE_RESET
           && kind_of(index) != KIND_RESET_PAIR) begin
      entry = cases[index];
      case (entry[551:544])
        KIND_UOP: begin
          tag = int'(entry[46:33]);
          uop_queue.push_back(entry[95:0]);
          tag_state[tag] = TAG_IDLE;
          tag_status[tag] = entry[513:512];
          tag_elements[tag] = int'(entry[543:528]);
          tag_class[tag] = entry[2:0];
          tag_overtakes[tag] = entry[270] ? int'(entry[269:256]) : -1;
          phase_tags.push_back(tag);
          phase_uops++;
          if (entry[2:0] != 3'd4) phase_other_uops++;
          phase_elements += int'(entry[543:528]);
        end
        KIND_MASK: mask_queue.push_back(entry[127:0]);
        KIND_LOAD: load_queue.push_back(entry[255:0]);
        KIND_STORE: store_queue.push_back(entry);
        KIND_RING, KIND_RING_RESET: ring_items.push_back(entry);
        default: begin
          fail($sformatf("case record %0d has an unknown kind %02h", index, entry[551:544]));
          finish_run();
        end
      endcase
      index++;
    end
  endtask

  function automatic bit phase_drained();
    return uop_queue.size() == 0 && mask_queue.size() == 0 && load_queue.size() == 0
           && store_queue.size() == 0 && phase_completed == phase_uops && ring_done();
  endfunction

  task automatic report_stall();
    fail($sformatf("phase watchdog: %0d of %0d micro-ops accepted, %0d completed, %0d masks, %0d load beats, %0d store beats and %0d ring items left",
                   phase_accepted, phase_uops, phase_completed, mask_queue.size(),
                   load_queue.size(), store_queue.size(), ring_items.size() - ring_position));
    foreach (phase_tags[i]) begin
      if (tag_state[phase_tags[i]] == TAG_IN_FLIGHT) begin
        fail($sformatf("tag %0d accepted and not completed", phase_tags[i]));
      end
    end
  endtask

  task automatic wait_drained();
    int limit;
    limit = cycle + phase_watchdog;
    while (!phase_drained()) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        report_stall();
        finish_run();
      end
    end
  endtask

  task automatic wait_ring();
    int limit;
    limit = cycle + phase_watchdog;
    while (!ring_done()) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail("ring frames not served before the phase watchdog");
        finish_run();
      end
    end
  endtask

  task automatic report_figure();
    int span;
    if ((phase_flags & PHASE_MEASURE) == 0) return;
    span = phase_last_completion - phase_first_accept;
    if (span <= 0) begin
      fail("no span to measure");
      return;
    end
    case (phase_figure)
      FIGURE_EW: begin
        $display("FIGURE ew_elems_per_kcycle %0d", phase_elements * 1000 / span);
        if (phase_elements * 1000 / span < EW_FLOOR) begin
          fail($sformatf("two-source figure %0d below its floor of %0d",
                         phase_elements * 1000 / span, EW_FLOOR));
        end
      end
      FIGURE_GATHER: begin
        $display("FIGURE gather_elems_per_kcycle %0d", phase_elements * 1000 / span);
        if (phase_elements * 1000 / span < GATHER_FLOOR) begin
          fail($sformatf("gather figure %0d below its floor of %0d",
                         phase_elements * 1000 / span, GATHER_FLOOR));
        end
      end
      FIGURE_LATENCY: begin
        $display("FIGURE gather_cpl_latency %0d", span);
        if (span > GATHER_LATENCY_LIMIT) begin
          fail($sformatf("gather completion %0d cycles after acceptance, allowed %0d",
                         span, GATHER_LATENCY_LIMIT));
        end
      end
      default: fail("unknown figure");
    endcase
  endtask

  task automatic abort_phase();
    foreach (phase_tags[i]) begin
      if (tag_state[phase_tags[i]] == TAG_IN_FLIGHT || tag_state[phase_tags[i]] == TAG_IDLE) begin
        tag_state[phase_tags[i]] = TAG_LOST;
      end
    end
    uop_queue.delete();
    mask_queue.delete();
    load_queue.delete();
    store_queue.delete();
    load_beats_owed = 0;
  endtask

  // negedges from now to the release of the core reset, when the next ring
  // edge samples the ring reset and the core reset ends offset cycles after
  // the cycle of that edge
  function automatic int pair_release(input int offset);
    real lead;
    lead = (ring_last_rise + ring_period - $realtime) / core_period;
    return int'($floor(lead + 0.5)) + 1 + offset;
  endfunction

  task automatic reset_pair(input logic [551:0] entry);
    int offset;
    int core_edges;
    int ring_edges;
    int ring_stop;
    int watch;
    int core_end;
    int ring_start;
    int step;
    bit core_ended;
    bit ring_ended;
    string order;
    offset = int'(entry[519:512]);
    core_edges = int'(entry[527:520]);
    ring_edges = int'(entry[543:528]);
    ring_stop = int'(entry[15:0]);
    watch = int'(entry[31:16]);
    if (ring_stop != 0) begin
      order = $sformatf("ring_clk stopped, ring reset %0d cycles before the core reset ends, %0d ring cycles",
                        offset, ring_edges);
    end else begin
      order = $sformatf("ring reset %0d cycles before the last core reset edge, core reset of %0s, %0d ring cycles",
                        offset, core_edges == 0 ? "many edges" : core_edges == 1 ? "one edge" : $sformatf("%0d edges", core_edges),
                        ring_edges);
    end
    if (phase_uops != 0) begin
      fail("a phase ended by a reset pair carries micro-ops");
      finish_run();
    end

    // a long core reset makes the ring side raise a reload request, which
    // carries the ring register and waits for the core
    wait_ring();
    streams_on = 1'b0;
    repeat (PAIR_SETTLE) @(negedge core_clk);
    if (entry[32] && sq_uop_ready) fail($sformatf("%s: sq_uop_ready high before the resets with hold set", order));
    if (core_edges == 0) begin
      core_rst_n = 1'b0;
      repeat (PAIR_SETTLE) @(negedge core_clk);
    end

    // place both resets
    if (ring_stop != 0) begin
      ring_running = 1'b0;
      repeat (4) @(negedge core_clk);
      core_end = offset;
    end else begin
      core_end = pair_release(offset);
      while (core_end < core_edges) begin
        @(negedge core_clk);
        core_end = pair_release(offset);
      end
    end
    ring_rst_n = 1'b0;
    ring_start = ring_cycle;
    step = 0;
    core_ended = 1'b0;
    ring_ended = 1'b0;
    while (1) begin
      if (core_edges != 0 && step == core_end - core_edges) core_rst_n = 1'b0;
      if (step == core_end) begin
        core_rst_n = 1'b1;
        core_ended = 1'b1;
        watch_ready(order);
        if (ring_stop == 0 && cycle - ring_reset_cycle - 1 != offset) begin
          fail($sformatf("%s: the ring reset was sampled %0d cycles before the last core reset edge",
                         order, cycle - ring_reset_cycle - 1));
        end
      end
      if (ring_stop != 0 && step == core_end + ring_stop) ring_running = 1'b1;
      if (!ring_ended && ring_cycle - ring_start >= ring_edges) begin
        ring_rst_n = 1'b1;
        ring_ended = 1'b1;
      end
      if (core_ended && ring_ended) break;
      @(negedge core_clk);
      step++;
    end

    repeat (watch) @(negedge core_clk);
    end_ready_watch();
    ring_go = 1'b0;
  endtask

  // the sequencer changes shared state and the resets only at the falling
  // edge of core_clk, so that the port drivers and the design both take the
  // change at the next rising edge whatever order the simulator runs them in
  task automatic run_case();
    int index;
    int end_index;
    int delay;
    int length;
    bit started;
    index = 0;
    started = 1'b0;
    while (1) begin
      if (!started) begin
        @(negedge core_clk);
        if (kind_of(index) == KIND_END) break;
        load_phase(index);
        repeat (phase_idle) @(negedge core_clk);
        phase_start = cycle;
        streams_on = 1'b1;
        ring_go = 1'b1;
      end
      started = 1'b0;
      end_index = index;
      index++;

      if (kind_of(end_index) == KIND_SYNC) begin
        wait_drained();
        @(negedge core_clk);
        streams_on = 1'b0;
        ring_go = 1'b0;
        report_figure();
        continue;
      end

      if (kind_of(end_index) == KIND_RESET_PAIR) begin
        reset_pair(cases[end_index]);
        continue;
      end

      // end of the phase by a core reset
      delay = int'(cases[end_index][527:512]);
      length = int'(cases[end_index][543:528]);
      while (cycle - phase_start < delay) @(negedge core_clk);
      core_rst_n = 1'b0;
      streams_on = 1'b0;
      if (length < 4) begin
        // a short reset has no edge to spare, so the ports drop their valids
        // at its first edge
        abort_phase();
        flush = 1'b1;
        repeat (length - 1) @(negedge core_clk);
      end else begin
        repeat (2) @(negedge core_clk);
        abort_phase();
        flush = 1'b1;
        @(negedge core_clk);
        flush = 1'b0;
        repeat (length - 4) @(negedge core_clk);
      end
      if (kind_of(index) == KIND_PHASE && (int'(cases[index][519:512]) & PHASE_FIRST_CYCLE) != 0) begin
        // the next phase offers every port in the first cycle out of reset
        if (!ring_done()) fail("ring frames left when the core reset ends");
        load_phase(index);
        restart = 1'b1;
        streams_on = 1'b1;
        ring_go = 1'b1;
        phase_start = cycle + 1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        restart = 1'b0;
        flush = 1'b0;
        started = 1'b1;
      end else begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
        flush = 1'b0;
        wait_ring();
        @(negedge core_clk);
        ring_go = 1'b0;
      end
    end
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int i = 0; i < 4; i++) begin
      random_state[i] = 32'h9e3779b9 ^ ((seed * 4 + i) * 32'h01000193);
      if (random_state[i] == 0) random_state[i] = 1;
    end
    for (int i = 0; i < TAGS; i++) tag_state[i] = TAG_IDLE;
    for (int i = 0; i < RECORDS; i++) cases[i] = '0;
    if (test_name == "random") begin
      $readmemh($sformatf("tests/cases/random_%0d.hex", seed), cases);
    end else begin
      $readmemh({"tests/cases/", test_name, ".hex"}, cases);
    end
    if (kind_of(0) != KIND_PHASE) begin
      fail($sformatf("no case file for test %s", test_name));
      finish_run();
    end

    // both resets at power-up, the ring reset released by the ring agent
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    watch_ready("power-up");
    repeat (POWER_UP_IDLE) @(negedge core_clk);
    end_ready_watch();

    run_case();
    repeat (20) @(posedge core_clk);
    if (uop_queue.size() != 0 || store_queue.size() != 0) fail("case ended with work left");
    finish_run();
  end

endmodule
