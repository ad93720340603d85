module vec_issue_tb;

  import vec_pkg::*;

  typedef struct {
    logic [63:0] uop;
    logic [31:0] scalar;
    int elements [$];
    int status;
    bit moves;
  } op_t;

  typedef struct {
    int slot;
    int due;
  } event_t;

  logic core_clk;
  logic core_rst_n;
  logic sq_uop_valid;
  logic sq_uop_ready;
  logic [63:0] sq_uop_data;
  logic [31:0] sq_scalar;
  logic sq_mask_valid;
  logic sq_mask_ready;
  logic [127:0] sq_mask_data;
  logic sq_cpl_valid;
  logic [15:0] sq_cpl_data;
  logic hold;
  logic [31:0] completed_count;
  logic op_valid;
  logic [SLOT_BITS-1:0] op_slot;
  logic [2:0] op_class;
  logic [3:0] op_func;
  logic [4:0] op_vd;
  logic [4:0] op_vs1;
  logic [4:0] op_vs2;
  logic [4:0] op_vs3;
  logic op_scalar_en;
  logic [31:0] op_scalar;
  logic grp_valid;
  logic grp_ready;
  logic [SLOT_BITS-1:0] grp_slot;
  logic [LANES-1:0] grp_lane_valid;
  logic [LANES*7-1:0] grp_elem;
  logic [LANES-1:0] done_lane_valid;
  logic [LANES*SLOT_BITS-1:0] done_lane_slot;
  logic done_load_valid;
  logic [SLOT_BITS-1:0] done_load_slot;
  logic done_store_valid;
  logic [SLOT_BITS-1:0] done_store_slot;

  vec_issue dut (.*);

  initial core_clk = 1'b0;
  always #5 core_clk = ~core_clk;

  // the sequencer's view
  op_t sent [$];
  op_t by_tag [int];
  int delivered [int];
  logic [127:0] masks [$];
  logic [127:0] index_mask [16];
  int next_tag;
  int cycle;
  int accepted_cycle;
  int offer_cycle;
  int first_accepted_cycle;
  int completions;
  int failures;

  // the dispatch's view
  int slot_tag [SLOTS];
  int slot_word [SLOTS];
  event_t lane_events [LANES][$];
  event_t load_events [$];
  event_t store_events [$];
  int ready_percent;
  int first_op_cycle;
  int first_group_cycle;

  function automatic void check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $error("%s", what);
    end
  endfunction

  function automatic logic [63:0] make_uop(input int op_class, input int func, input int vd, input int vs1, input int vs2, input int vs3, input int xi, input bit listed, input bit scalar, input int tag);
    return {17'd0, 14'(tag), 1'(scalar), 1'(listed), 4'(xi), 5'(vs3), 5'(vs2), 5'(vs1), 5'(vd), 4'(func), 3'(op_class)};
  endfunction

  // expected outcome of a micro-op, in program order
  function automatic op_t expect_op(input logic [63:0] uop, input logic [31:0] scalar);
    op_t op;
    int op_class;
    int func;
    bit listed;
    int xi;
    op.uop = uop;
    op.scalar = scalar;
    op.status = 0;
    op.moves = 1'b0;
    op_class = int'(uop[2:0]);
    func = int'(uop[6:3]);
    xi = int'(uop[30:27]);
    listed = uop[31];
    if ((op_class == 7) || (uop[63:47] != 0) || ((op_class == 0) && (func > 6)) || ((op_class == 1) && (func > 14))) begin
      op.status = 1;
    end else if (((op_class == 2) || (op_class == 3)) && ((uop[11:7] == uop[16:12]) || (uop[11:7] == uop[21:17]))) begin
      op.status = 2;
    end else if (op_class <= 3) begin
      for (int e = 0; e < 128; e++) begin
        if (!listed || index_mask[xi][e]) begin
          op.elements.push_back(e);
        end
      end
      op.moves = op.elements.size() != 0;
    end else if (op_class <= 5) begin
      op.moves = 1'b1;
    end else begin
      index_mask[xi] = masks[$];
    end
    return op;
  endfunction

  task automatic send(input logic [63:0] uop, input logic [31:0] scalar);
    op_t op;
    if ((uop[2:0] == CLASS_MASK) && (uop[63:47] == 0)) begin
      logic [127:0] mask;
      case ($urandom_range(5))
        0: mask = '0;
        1: mask = '1;
        2: mask = {$urandom, $urandom, $urandom, $urandom} & {$urandom, $urandom, $urandom, $urandom};
        default: mask = {$urandom, $urandom, $urandom, $urandom};
      endcase
      masks.push_back(mask);
    end
    op = expect_op(uop, scalar);
    sent.push_back(op);
    by_tag[int'(uop[46:33])] = op;
    delivered[int'(uop[46:33])] = 0;
  endtask

  // micro-op and mask ports
  task automatic offer_all();
    int uop_index;
    int mask_index;
    uop_index = 0;
    mask_index = 0;
    offer_cycle = cycle;
    while ((uop_index < sent.size()) || (mask_index < masks.size())) begin
      sq_uop_valid = uop_index < sent.size();
      if (sq_uop_valid) begin
        sq_uop_data = sent[uop_index].uop;
        sq_scalar = sent[uop_index].scalar;
      end
      sq_mask_valid = mask_index < masks.size();
      if (sq_mask_valid) begin
        sq_mask_data = masks[mask_index];
      end
      @(posedge core_clk);
      if (sq_uop_valid && sq_uop_ready) begin
        if (uop_index == 0) begin
          first_accepted_cycle = cycle;
        end
        uop_index++;
        accepted_cycle = cycle;
      end
      if (sq_mask_valid && sq_mask_ready) begin
        mask_index++;
      end
      @(negedge core_clk);
    end
    sq_uop_valid = 1'b0;
    sq_mask_valid = 1'b0;
    sent.delete();
    masks.delete();
  endtask

  // dispatch model: groups, element and beat events
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n) begin
      if (op_valid) begin
        slot_tag[op_slot] = find_op(op_class, op_vd, op_vs1, op_vs2);
        slot_word[op_slot] = 0;
        if (first_op_cycle < 0) begin
          first_op_cycle = cycle;
        end
        if ((op_class == CLASS_LOAD) || (op_class == CLASS_STORE)) begin
          for (int j = 0; j < 16; j++) begin
            event_t beat;
            beat.slot = int'(op_slot);
            beat.due = cycle + 4 + 2 * j;
            if (op_class == CLASS_LOAD) begin
              load_events.push_back(beat);
            end else begin
              store_events.push_back(beat);
            end
          end
        end
      end
      if (grp_valid && grp_ready) begin
        check_group();
        if (first_group_cycle < 0) begin
          first_group_cycle = cycle;
        end
      end
      if (sq_cpl_valid) begin
        check_completion();
      end
    end
  end

  int issued_tags [$];

  function automatic int find_op(input logic [2:0] op_class_seen, input logic [4:0] vd, input logic [4:0] vs1, input logic [4:0] vs2);
    int tag;
    check(issued_tags.size() != 0, "op_valid for no waiting micro-op");
    if (issued_tags.size() == 0) begin
      return -1;
    end
    tag = issued_tags.pop_front();
    check(by_tag[tag].uop[2:0] == op_class_seen && by_tag[tag].uop[11:7] == vd && by_tag[tag].uop[16:12] == vs1 && by_tag[tag].uop[21:17] == vs2, $sformatf("op_valid fields differ from tag %0d", tag));
    return tag;
  endfunction

  task automatic check_group();
    int tag;
    int word;
    tag = slot_tag[grp_slot];
    word = slot_word[grp_slot];
    check(by_tag.exists(tag), "group for a slot with no micro-op");
    if (!by_tag.exists(tag)) begin
      return;
    end
    for (int i = 0; i < LANES; i++) begin
      int k;
      k = 8 * word + i;
      if (k < by_tag[tag].elements.size()) begin
        event_t element;
        check(grp_lane_valid[i], $sformatf("tag %0d word %0d lane %0d not valid", tag, word, i));
        check(int'(grp_elem[7*i +: 7]) == by_tag[tag].elements[k], $sformatf("tag %0d word %0d lane %0d element %0d, expected %0d", tag, word, i, grp_elem[7*i +: 7], by_tag[tag].elements[k]));
        element.slot = int'(grp_slot);
        element.due = cycle + 10 + $urandom_range(6);
        lane_events[i].push_back(element);
      end else begin
        check(!grp_lane_valid[i], $sformatf("tag %0d word %0d lane %0d valid past the list", tag, word, i));
      end
    end
    slot_word[grp_slot] = word + 1;
  endtask

  task automatic check_completion();
    int tag;
    int status;
    tag = int'(sq_cpl_data[13:0]);
    status = int'(sq_cpl_data[15:14]);
    completions++;
    check(by_tag.exists(tag), $sformatf("completion of tag %0d, not in flight", tag));
    if (!by_tag.exists(tag)) begin
      return;
    end
    check(status == by_tag[tag].status, $sformatf("tag %0d status %0d, expected %0d", tag, status, by_tag[tag].status));
    if (by_tag[tag].uop[2:0] <= 3) begin
      check(delivered[tag] == by_tag[tag].elements.size(), $sformatf("tag %0d completed after %0d of %0d elements", tag, delivered[tag], by_tag[tag].elements.size()));
    end else if (by_tag[tag].moves) begin
      check(delivered[tag] == 16, $sformatf("tag %0d completed after %0d of 16 beats", tag, delivered[tag]));
    end
    by_tag.delete(tag);
  endtask

  // done events, one a lane a cycle
  always @(negedge core_clk) begin
    done_lane_valid <= '0;
    done_load_valid <= 1'b0;
    done_store_valid <= 1'b0;
    if (core_rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        if ((lane_events[i].size() != 0) && (lane_events[i][0].due <= cycle)) begin
          done_lane_valid[i] <= 1'b1;
          done_lane_slot[i*SLOT_BITS +: SLOT_BITS] <= SLOT_BITS'(lane_events[i][0].slot);
          delivered[slot_tag[lane_events[i][0].slot]]++;
          void'(lane_events[i].pop_front());
        end
      end
      if ((load_events.size() != 0) && (load_events[0].due <= cycle)) begin
        done_load_valid <= 1'b1;
        done_load_slot <= SLOT_BITS'(load_events[0].slot);
        delivered[slot_tag[load_events[0].slot]]++;
        void'(load_events.pop_front());
      end
      if ((store_events.size() != 0) && (store_events[0].due <= cycle)) begin
        done_store_valid <= 1'b1;
        done_store_slot <= SLOT_BITS'(store_events[0].slot);
        delivered[slot_tag[store_events[0].slot]]++;
        void'(store_events.pop_front());
      end
      grp_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // control outputs are never unknown once the first reset edge has passed
  always @(negedge core_clk) begin
    if (cycle > 0) begin
      check(!$isunknown({sq_uop_ready, sq_mask_ready, sq_cpl_valid, op_valid, grp_valid}), "a control output is unknown");
      if (sq_cpl_valid) begin
        check(!$isunknown(sq_cpl_data), "completion data unknown");
      end
      if (grp_valid) begin
        check(!$isunknown({grp_slot, grp_lane_valid}), "group slot or lanes unknown");
      end
    end
  end

  // micro-ops that reach op_valid, in issue order
  always @(posedge core_clk) begin
    if (core_rst_n && sq_uop_valid && sq_uop_ready) begin
      int tag;
      tag = int'(sq_uop_data[46:33]);
      if (by_tag[tag].moves) begin
        issued_tags.push_back(tag);
      end
    end
  end

  task automatic reset_all();
    core_rst_n = 1'b0;
    by_tag.delete();
    delivered.delete();
    issued_tags.delete();
    for (int i = 0; i < LANES; i++) begin
      lane_events[i].delete();
    end
    load_events.delete();
    store_events.delete();
    for (int k = 0; k < 16; k++) begin
      index_mask[k] = '0;
    end
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while ((by_tag.size() != 0) && (waited < 2000)) begin
      @(negedge core_clk);
      waited++;
    end
    check(by_tag.size() == 0, $sformatf("%0d micro-ops never completed", by_tag.size()));
    repeat (3) @(negedge core_clk);
  endtask

  function automatic logic [63:0] random_uop(input int tag);
    int op_class;
    int func;
    op_class = $urandom_range(9);
    if (op_class > 7) begin
      op_class = $urandom_range(3);
    end
    func = ($urandom_range(7) == 0) ? $urandom_range(15) : $urandom_range(6);
    return make_uop(op_class, func, $urandom_range(7), $urandom_range(7), $urandom_range(7), $urandom_range(7), $urandom_range(3), $urandom_range(1), $urandom_range(1), tag) | (($urandom_range(30) == 0) ? (64'd1 << 50) : 64'd0);
  endfunction

  initial begin
    failures = 0;
    completions = 0;
    next_tag = 1;
    cycle = 0;
    hold = 1'b0;
    ready_percent = 100;
    grp_ready = 1'b1;
    sq_uop_valid = 1'b0;
    sq_mask_valid = 1'b0;
    sq_uop_data = '0;
    sq_scalar = '0;
    sq_mask_data = '0;
    done_lane_valid = '0;
    done_lane_slot = '0;
    done_load_valid = 1'b0;
    done_load_slot = '0;
    done_store_valid = 1'b0;
    done_store_slot = '0;
    reset_all();

    // ready and valid low in reset
    repeat (4) begin
      @(negedge core_clk);
      check(!sq_uop_ready && !sq_mask_ready && !sq_cpl_valid && !op_valid && !grp_valid, "a ready or valid is high in reset");
    end

    // a dense gather offered in the first cycle after reset
    core_rst_n = 1'b1;
    first_op_cycle = -1;
    first_group_cycle = -1;
    send(make_uop(CLASS_GATHER, 0, 3, 1, 2, 0, 0, 1'b0, 1'b0, next_tag++), '0);
    offer_all();
    check(first_accepted_cycle == offer_cycle, "micro-op not accepted in the first cycle after reset");
    wait_idle();
    check(first_op_cycle == accepted_cycle + 1, $sformatf("op_valid %0d cycles after acceptance", first_op_cycle - accepted_cycle));
    check(first_group_cycle == accepted_cycle + 2, $sformatf("first group handed over %0d cycles after acceptance", first_group_cycle - accepted_cycle));

    // a listed gather behind a mask load of its index register
    send(make_uop(CLASS_MASK, 0, 0, 0, 0, 0, 9, 1'b0, 1'b0, next_tag++), '0);
    offer_all();
    wait_idle();
    first_op_cycle = -1;
    first_group_cycle = -1;
    send(make_uop(CLASS_GATHER, 0, 7, 5, 6, 0, 9, 1'b1, 1'b0, next_tag++), '0);
    offer_all();
    wait_idle();
    if (index_mask[9] != '0) begin
      check(first_group_cycle == accepted_cycle + 2, $sformatf("listed gather's first group %0d cycles after acceptance", first_group_cycle - accepted_cycle));
    end

    // no elements: an empty list, an illegal op and an overlapping gather complete at issue
    send(make_uop(CLASS_FP, 4, 1, 2, 3, 0, 15, 1'b1, 1'b0, next_tag++), '0);
    send(make_uop(7, 0, 1, 2, 3, 0, 0, 1'b0, 1'b0, next_tag++), '0);
    send(make_uop(CLASS_SCATTER, 0, 4, 4, 3, 0, 0, 1'b0, 1'b0, next_tag++), '0);
    send(make_uop(CLASS_INT, 15, 1, 2, 3, 0, 0, 1'b0, 1'b0, next_tag++), '0);
    offer_all();
    wait_idle();

    // random streams
    ready_percent = 70;
    for (int round = 0; round < 30; round++) begin
      for (int n = 0; n < 40; n++) begin
        send(random_uop(next_tag), 32'(n));
        next_tag = (next_tag + 1) % 16384;
      end
      offer_all();
      wait_idle();
    end

    // hold
    hold = 1'b1;
    @(negedge core_clk);
    check(!sq_uop_ready, "ready with hold set");
    hold = 1'b0;

    // core reset in mid-traffic, then a micro-op in the first cycle after it
    for (int n = 0; n < 20; n++) begin
      send(make_uop(CLASS_FP, 0, n % 8, 8 + n % 8, 16, 17, 0, 1'b0, 1'b0, next_tag++), '0);
    end
    fork
      offer_all();
      begin
        repeat (12) @(negedge core_clk);
        reset_all();
      end
    join_any
    disable fork;
    sent.delete();
    masks.delete();
    sq_uop_valid = 1'b0;
    sq_mask_valid = 1'b0;
    @(negedge core_clk);
    check(!sq_uop_ready && !sq_mask_ready && !sq_cpl_valid && !grp_valid && !op_valid, "a ready or valid is high in reset");
    core_rst_n = 1'b1;
    send(make_uop(CLASS_INT, 0, 1, 2, 3, 0, 0, 1'b0, 1'b0, next_tag++), '0);
    offer_all();
    check(first_accepted_cycle == offer_cycle, "micro-op not accepted in the first cycle after reset");
    wait_idle();

    $display("issue: %0d completions, %0d failures", completions, failures);
    if (failures != 0) begin
      $fatal(1, "vec_issue_tb failed");
    end
    $finish;
  end

endmodule
