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
  uop_t current;
  logic [7:0] active;
  logic set;
  logic [2:0] set_slot;

  logic illegal;
  logic overlap;
  logic elementwise;
  logic listed_op;
  logic mask_load;
  logic beats;
  logic writes_vd;
  logic reads_vs1;
  logic reads_vs2;
  logic reads_vs3;
  logic reads_xi;
  logic writes_xi;
  logic hazard;

  uop_t held [8];
  int failures;
  int checks;
  int hazards_seen;

  vec_decode u_decode (
    .op_class     (current.op_class),
    .func         (current.func),
    .vd           (current.vd),
    .vs1          (current.vs1),
    .vs2          (current.vs2),
    .listed       (current.listed),
    .scalar_en    (current.scalar_en),
    .reserved_set (current.reserved_set),
    .illegal      (illegal),
    .overlap      (overlap),
    .elementwise  (elementwise),
    .listed_op    (listed_op),
    .mask_load    (mask_load),
    .beats        (beats),
    .writes_vd    (writes_vd),
    .reads_vs1    (reads_vs1),
    .reads_vs2    (reads_vs2),
    .reads_vs3    (reads_vs3),
    .reads_xi     (reads_xi),
    .writes_xi    (writes_xi)
  );

  vec_scoreboard dut (
    .clk       (clk),
    .active    (active),
    .set       (set),
    .set_slot  (set_slot),
    .vd        (current.vd),
    .vs1       (current.vs1),
    .vs2       (current.vs2),
    .vs3       (current.vs3),
    .xi        (current.xi),
    .writes_vd (writes_vd),
    .reads_vs1 (reads_vs1),
    .reads_vs2 (reads_vs2),
    .reads_vs3 (reads_vs3),
    .reads_xi  (reads_xi),
    .writes_xi (writes_xi),
    .hazard    (hazard)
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

  // registers each micro-op reads and writes, from the operation tables
  function automatic use_t usage(input uop_t u);
    use_t x;
    x.vreads = '0;
    x.vwrites = '0;
    x.xreads = '0;
    x.xwrites = '0;
    x.illegal = (u.op_class == 3'd7) || u.reserved_set || ((u.op_class == 3'd0) && (u.func > 4'd6)) || ((u.op_class == 3'd1) && (u.func > 4'd14));
    x.overlap = !x.illegal && ((u.op_class == 3'd2) || (u.op_class == 3'd3)) && ((u.vd == u.vs1) || (u.vd == u.vs2));
    if (x.illegal || x.overlap) begin
      return x;
    end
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

  task automatic issue_into(input int s, input uop_t u);
    @(negedge clk);
    current = u;
    set = 1'b1;
    set_slot = 3'(s);
    held[s] = u;
    @(negedge clk);
    set = 1'b0;
  endtask

  initial begin
    failures = 0;
    checks = 0;
    hazards_seen = 0;
    set = 1'b0;
    set_slot = '0;
    active = '0;

    // nothing in flight holds nothing
    for (int n = 0; n < 200; n++) begin
      current = random_uop();
      #1;
      check(!hazard, "hazard with no micro-op in flight");
    end

    for (int s = 0; s < 8; s++) begin
      issue_into(s, random_uop());
    end

    for (int round = 0; round < 4000; round++) begin
      use_t n;
      if ($urandom_range(3) == 0) begin
        issue_into($urandom_range(7), random_uop());
      end
      active = 8'($urandom_range(255));
      current = random_uop();
      #1;
      n = usage(current);
      check(illegal == n.illegal, $sformatf("illegal %b for class %0d func %0d", illegal, current.op_class, current.func));
      check(overlap == n.overlap, "overlap flag wrong");
      check(elementwise == (current.op_class <= 3'd3), "elementwise flag wrong");
      check(listed_op == ((current.op_class <= 3'd3) && current.listed), "listed flag wrong");
      check(mask_load == (current.op_class == 3'd6), "mask load flag wrong");
      check(beats == ((current.op_class == 3'd4) || (current.op_class == 3'd5)), "load-store flag wrong");
      check(hazard == expected_hazard(current), $sformatf("hazard %b, expected %b, class %0d vd %0d vs1 %0d vs2 %0d vs3 %0d xi %0d active %b", hazard, expected_hazard(current), current.op_class, current.vd, current.vs1, current.vs2, current.vs3, current.xi, active));
      hazards_seen += int'(hazard);
    end

    // a single older writer of a register read by a scalar operand position is not a hazard
    active = '0;
    issue_into(0, '{op_class: 3'd1, func: 4'd0, vd: 5'd9, vs1: 5'd1, vs2: 5'd2, vs3: 5'd3, xi: 4'd0, listed: 1'b0, scalar_en: 1'b0, reserved_set: 1'b0});
    active = 8'b0000_0001;
    current = '{op_class: 3'd0, func: 4'd4, vd: 5'd10, vs1: 5'd11, vs2: 5'd9, vs3: 5'd9, xi: 4'd0, listed: 1'b0, scalar_en: 1'b1, reserved_set: 1'b0};
    #1;
    check(!hazard, "fadd with a scalar operand held by the register it does not read");
    current.scalar_en = 1'b0;
    #1;
    check(hazard, "fadd not held by an older writer of vs2");

    $display("scoreboard: %0d checks, %0d with a hazard, %0d failures", checks, hazards_seen, failures);
    if (failures != 0) begin
      $fatal(1, "vec_scoreboard_tb failed");
    end
    $finish;
  end

endmodule
