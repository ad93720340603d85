module vec_scoreboard_tb;

  typedef struct {
    logic [2:0] op_class;
    logic [3:0] func;
    logic [4:0] vd;
    logic [4:0] vs1;
    logic [4:0] vs2;
    logic [4:0] vs3;
    logic [3:0] xi;
    logic listed;
    logic scalar_en;
    logic reserved_set;
  } uop_t;

  typedef struct {
    logic [31:0] vreads;
    logic [31:0] vwrites;
    logic [15:0] xreads;
    logic [15:0] xwrites;
    logic illegal;
    logic overlap;
  } use_t;

  logic clk;
  uop_t head;
  uop_t candidate;
  logic head_valid;
  logic [7:0] active;
  logic issue;
  logic [2:0] issue_slot;
  logic [11:0] head_flags;
  logic [11:0] next_flags;
  logic hazard;

  uop_t held [8];
  int failures;
  int checks;
  int hazards_seen;

  vec_decode u_decode_head (
    .op_class     (head.op_class),
    .func         (head.func),
    .vd           (head.vd),
    .vs1          (head.vs1),
    .vs2          (head.vs2),
    .listed       (head.listed),
    .scalar_en    (head.scalar_en),
    .reserved_set (head.reserved_set),
    .illegal      (head_flags[11]),
    .overlap      (head_flags[10]),
    .elementwise  (head_flags[9]),
    .listed_op    (head_flags[8]),
    .mask_load    (head_flags[7]),
    .beats        (head_flags[6]),
    .writes_vd    (head_flags[5]),
    .reads_vs1    (head_flags[4]),
    .reads_vs2    (head_flags[3]),
    .reads_vs3    (head_flags[2]),
    .reads_xi     (head_flags[1]),
    .writes_xi    (head_flags[0])
  );

  vec_decode u_decode_next (
    .op_class     (candidate.op_class),
    .func         (candidate.func),
    .vd           (candidate.vd),
    .vs1          (candidate.vs1),
    .vs2          (candidate.vs2),
    .listed       (candidate.listed),
    .scalar_en    (candidate.scalar_en),
    .reserved_set (candidate.reserved_set),
    .illegal      (next_flags[11]),
    .overlap      (next_flags[10]),
    .elementwise  (next_flags[9]),
    .listed_op    (next_flags[8]),
    .mask_load    (next_flags[7]),
    .beats        (next_flags[6]),
    .writes_vd    (next_flags[5]),
    .reads_vs1    (next_flags[4]),
    .reads_vs2    (next_flags[3]),
    .reads_vs3    (next_flags[2]),
    .reads_xi     (next_flags[1]),
    .writes_xi    (next_flags[0])
  );

  vec_scoreboard dut (
    .clk        (clk),
    .active     (active),
    .head_valid (head_valid),
    .head_regs  ({head.xi, head.vs3, head.vs2, head.vs1, head.vd}),
    .head_use   ({head_flags[0], head_flags[1], head_flags[2], head_flags[3], head_flags[4], head_flags[5]}),
    .next_regs  ({candidate.xi, candidate.vs3, candidate.vs2, candidate.vs1, candidate.vd}),
    .next_use   ({next_flags[0], next_flags[1], next_flags[2], next_flags[3], next_flags[4], next_flags[5]}),
    .issue      (issue),
    .issue_slot (issue_slot),
    .hazard     (hazard)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s", what);
    end
  endtask

  // registers each micro-op names, from the operation tables; illegal and overlapping
  // micro-ops wait on the registers they name like any other
  function automatic use_t usage(input uop_t u);
    use_t x;
    x.vreads = '0;
    x.vwrites = '0;
    x.xreads = '0;
    x.xwrites = '0;
    x.illegal = (u.op_class == 3'd7) || u.reserved_set || ((u.op_class == 3'd0) && (u.func > 4'd6)) || ((u.op_class == 3'd1) && (u.func > 4'd14));
    x.overlap = !x.illegal && ((u.op_class == 3'd2) || (u.op_class == 3'd3)) && ((u.vd == u.vs1) || (u.vd == u.vs2));
    case (u.op_class)
      3'd0: begin
        x.vwrites[u.vd] = 1'b1;
        x.vreads[u.vs1] = 1'b1;
        if (!u.scalar_en) begin
          x.vreads[u.vs2] = 1'b1;
        end
        if (u.func <= 4'd3) begin
          x.vreads[u.vs3] = 1'b1;
        end
      end
      3'd1: begin
        x.vwrites[u.vd] = 1'b1;
        x.vreads[u.vs1] = 1'b1;
        if (!u.scalar_en && (u.func != 4'd14)) begin
          x.vreads[u.vs2] = 1'b1;
        end
      end
      3'd2, 3'd3: begin
        x.vwrites[u.vd] = 1'b1;
        x.vreads[u.vs1] = 1'b1;
        x.vreads[u.vs2] = 1'b1;
      end
      3'd4: x.vwrites[u.vd] = 1'b1;
      3'd5: x.vreads[u.vs1] = 1'b1;
      3'd6: x.xwrites[u.xi] = 1'b1;
      default: ;
    endcase
    if ((u.op_class <= 3'd3) && u.listed) begin
      x.xreads[u.xi] = 1'b1;
    end
    return x;
  endfunction

  function automatic bit expected_hazard(input uop_t u);
    use_t n;
    n = usage(u);
    for (int s = 0; s < 8; s++) begin
      use_t o;
      if (active[s]) begin
        o = usage(held[s]);
        if (((o.vwrites & (n.vreads | n.vwrites)) != 0) || ((o.vreads & n.vwrites) != 0)) begin
          return 1'b1;
        end
        if (((o.xwrites & n.xreads) != 0) || ((o.xreads & n.xwrites) != 0)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // few registers, so that micro-ops meet often
  function automatic uop_t random_uop();
    uop_t u;
    u.op_class = 3'($urandom_range(7));
    u.func = ($urandom_range(3) == 0) ? 4'($urandom_range(15)) : 4'($urandom_range(6));
    u.vd = 5'($urandom_range(5));
    u.vs1 = 5'($urandom_range(5));
    u.vs2 = 5'($urandom_range(5));
    u.vs3 = 5'($urandom_range(5));
    u.xi = 4'($urandom_range(2));
    u.listed = 1'($urandom_range(1));
    u.scalar_en = 1'($urandom_range(1));
    u.reserved_set = ($urandom_range(15) == 0);
    if ($urandom_range(7) == 0) begin
      u.vd = 5'($urandom_range(31));
      u.xi = 4'($urandom_range(15));
    end
    return u;
  endfunction

  // one cycle of the queue as the scoreboard sees it: the head issues into a slot,
  // or an empty head takes the candidate, which becomes the next head
  task automatic step(input bit do_issue, input int slot, input bit candidate_valid);
    @(negedge clk);
    issue = do_issue && head_valid;
    issue_slot = 3'(slot);
    @(posedge clk);
    #1;
    if (issue) begin
      held[slot] = head;
    end
    if (issue || !head_valid) begin
      head = candidate;
      head_valid = candidate_valid;
    end
    issue = 1'b0;
    candidate = random_uop();
  endtask

  task automatic compare();
    use_t n;
    @(negedge clk);
    issue = 1'b0;
    n = usage(head);
    check(head_flags[11] == n.illegal, $sformatf("illegal %b for class %0d func %0d", head_flags[11], head.op_class, head.func));
    check(head_flags[10] == n.overlap, "overlap flag wrong");
    check(head_flags[9] == (head.op_class <= 3'd3), "elementwise flag wrong");
    check(head_flags[8] == ((head.op_class <= 3'd3) && head.listed), "listed flag wrong");
    check(head_flags[7] == (head.op_class == 3'd6), "mask load flag wrong");
    check(head_flags[6] == ((head.op_class == 3'd4) || (head.op_class == 3'd5)), "load-store flag wrong");
    if (head_valid) begin
      check(hazard == expected_hazard(head), $sformatf("hazard %b, expected %b, class %0d vd %0d vs1 %0d vs2 %0d vs3 %0d xi %0d active %b", hazard, expected_hazard(head), head.op_class, head.vd, head.vs1, head.vs2, head.vs3, head.xi, active));
      hazards_seen += int'(hazard);
    end
  endtask

  initial begin
    failures = 0;
    checks = 0;
    hazards_seen = 0;
    issue = 1'b0;
    issue_slot = '0;
    active = '0;
    head_valid = 1'b0;
    head = random_uop();
    candidate = random_uop();

    // nothing in flight holds nothing
    for (int n = 0; n < 200; n++) begin
      step(1'b0, 0, 1'b1);
      compare();
      check(!hazard, "hazard with no micro-op in flight");
    end

    // fill every slot
    for (int s = 0; s < 8; s++) begin
      step(1'b1, s, 1'b1);
    end

    // random issue, active slots and gaps in the queue
    for (int round = 0; round < 6000; round++) begin
      step($urandom_range(2) == 0, $urandom_range(7), $urandom_range(5) != 0);
      active = 8'($urandom_range(255));
      compare();
    end

    // A scalar operand is not held by an older writer of the register it replaces.
    // Each micro-op becomes the head one step after it is the candidate.
    for (int s = 0; s < 8; s++) begin
      candidate = '{op_class: 3'd4, func: 4'd0, vd: 5'(20 + s), vs1: 5'd0, vs2: 5'd0, vs3: 5'd0, xi: 4'd15, listed: 1'b0, scalar_en: 1'b0, reserved_set: 1'b0};
      step(1'b1, s, 1'b1);
    end
    candidate = '{op_class: 3'd1, func: 4'd0, vd: 5'd9, vs1: 5'd1, vs2: 5'd2, vs3: 5'd3, xi: 4'd0, listed: 1'b0, scalar_en: 1'b0, reserved_set: 1'b0};
    step(1'b1, 0, 1'b1);
    candidate = '{op_class: 3'd0, func: 4'd4, vd: 5'd10, vs1: 5'd11, vs2: 5'd9, vs3: 5'd9, xi: 4'd0, listed: 1'b0, scalar_en: 1'b1, reserved_set: 1'b0};
    step(1'b1, 1, 1'b1);
    active = 8'b0000_0010;
    compare();
    check(!hazard, "fadd with a scalar operand held by the register it does not read");
    candidate = head;
    candidate.scalar_en = 1'b0;
    step(1'b1, 7, 1'b1);
    active = 8'b0000_0010;
    compare();
    check(hazard, "fadd not held by an older writer of vs2");

    $display("scoreboard: %0d checks, %0d with a hazard, %0d failures", checks, hazards_seen, failures);
    if (failures != 0) begin
      $fatal(1, "vec_scoreboard_tb failed");
    end
    $finish;
  end

endmodule
