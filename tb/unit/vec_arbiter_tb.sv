module vec_arbiter_tb;
  import vec_pkg::*;
  import vec_arb_pkg::*;

  localparam int CYCLES = 20000;
  localparam int DRAIN = 2000;
  localparam int PORTS = 2 * LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // issue side
  logic                          op_valid;
  logic [SLOT_BITS-1:0]          op_slot;
  logic [2:0]                    op_class;
  logic [3:0]                    op_func;
  logic [4:0]                    op_vd;
  logic [4:0]                    op_vs1;
  logic [4:0]                    op_vs2;
  logic [4:0]                    op_vs3;
  logic                          op_scalar_en;
  logic [31:0]                   op_scalar;
  logic                          grp_valid;
  logic                          grp_ready;
  logic [SLOT_BITS-1:0]          grp_slot;
  logic [LANES-1:0]              grp_lane_valid;
  logic [7*LANES-1:0]            grp_elem;
  logic [LANES-1:0]              done_lane_valid;
  logic [SLOT_BITS*LANES-1:0]    done_lane_slot;
  logic                          done_load_valid;
  logic [SLOT_BITS-1:0]          done_load_slot;
  logic                          done_store_valid;
  logic [SLOT_BITS-1:0]          done_store_slot;

  // partition pins
  logic [BANKS-1:0]                   bank_rd_en;
  logic [BANK_ADDR_BITS*BANKS-1:0]    bank_rd_addr;
  logic [BANKS-1:0]                   bank_rd_hi;
  logic [32*BANKS-1:0]                bank_rd_data;
  logic [BANKS-1:0]                   bank_wr_en;
  logic [BANK_ADDR_BITS*BANKS-1:0]    bank_wr_addr;
  logic [BANKS-1:0]                   bank_wr_hi;
  logic [32*BANKS-1:0]                bank_wr_data;
  logic [PORTS-1:0]                   opnd_valid;
  logic [PORTS*COLLECTOR_DEPTH-1:0]   opnd_entry;
  logic [3*PORTS-1:0]                 opnd_slot;
  logic [PORTS-1:0]                   opnd_last;
  logic [5*PORTS-1:0]                 opnd_op;
  logic [TAG_BITS*PORTS-1:0]          opnd_tag;
  logic [32*PORTS-1:0]                opnd_data;
  logic [LANES-1:0]                   res_valid;
  logic [TAG_BITS*LANES-1:0]          res_tag;
  logic [32*LANES-1:0]                res_data;

  logic                          ls_ld_valid;
  logic                          ls_ld_ready;
  logic [255:0]                  ls_ld_data;
  logic                          ls_st_valid;
  logic                          ls_st_ready;
  logic [255:0]                  ls_st_data;

  vec_dispatch u_dut (
    .core_clk         (clk),
    .core_rst_n       (rst_n),
    .op_valid         (op_valid),
    .op_slot          (op_slot),
    .op_class         (op_class),
    .op_func          (op_func),
    .op_vd            (op_vd),
    .op_vs1           (op_vs1),
    .op_vs2           (op_vs2),
    .op_vs3           (op_vs3),
    .op_scalar_en     (op_scalar_en),
    .op_scalar        (op_scalar),
    .grp_valid        (grp_valid),
    .grp_ready        (grp_ready),
    .grp_slot         (grp_slot),
    .grp_lane_valid   (grp_lane_valid),
    .grp_elem         (grp_elem),
    .done_lane_valid  (done_lane_valid),
    .done_lane_slot   (done_lane_slot),
    .done_load_valid  (done_load_valid),
    .done_load_slot   (done_load_slot),
    .done_store_valid (done_store_valid),
    .done_store_slot  (done_store_slot),
    .bank_rd_en       (bank_rd_en),
    .bank_rd_addr     (bank_rd_addr),
    .bank_rd_hi       (bank_rd_hi),
    .bank_rd_data     (bank_rd_data),
    .bank_wr_en       (bank_wr_en),
    .bank_wr_addr     (bank_wr_addr),
    .bank_wr_hi       (bank_wr_hi),
    .bank_wr_data     (bank_wr_data),
    .opnd_valid       (opnd_valid),
    .opnd_entry       (opnd_entry),
    .opnd_slot        (opnd_slot),
    .opnd_last        (opnd_last),
    .opnd_op          (opnd_op),
    .opnd_tag         (opnd_tag),
    .opnd_data        (opnd_data),
    .res_valid        (res_valid),
    .res_tag          (res_tag),
    .res_data         (res_data),
    .ls_ld_valid      (ls_ld_valid),
    .ls_ld_ready      (ls_ld_ready),
    .ls_ld_data       (ls_ld_data),
    .ls_st_valid      (ls_st_valid),
    .ls_st_ready      (ls_st_ready),
    .ls_st_data       (ls_st_data)
  );

  // the banks answer with random words, so gather indices are random too
  always_ff @(posedge clk)
    for (int b = 0; b < BANKS; b++)
      bank_rd_data[32*b +: 32] <= $urandom;

  // a lane issues the entry a cycle after its completing operand and has
  // its result four cycles later
  logic [4:0][LANES-1:0]               lane_valid_q;
  logic [4:0][LANES-1:0][TAG_BITS-1:0] lane_tag_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_valid_q[0][l] <= 1'b0;
      lane_tag_q[0][l] <= '0;
      for (int q = 0; q < 2; q++)
        if (opnd_valid[2*l+q] && opnd_last[2*l+q]) begin
          lane_valid_q[0][l] <= 1'b1;
          lane_tag_q[0][l] <= opnd_tag[TAG_BITS*(2*l+q) +: TAG_BITS];
        end
    end
    for (int s = 1; s < 5; s++) begin
      lane_valid_q[s] <= lane_valid_q[s-1];
      lane_tag_q[s] <= lane_tag_q[s-1];
    end
    if (!rst_n)
      lane_valid_q <= '0;
  end

  always_comb
    for (int l = 0; l < LANES; l++) begin
      res_valid[l] = lane_valid_q[4][l];
      res_tag[TAG_BITS*l +: TAG_BITS] = lane_tag_q[4][l];
      res_data[32*l +: 32] = 32'(l);
    end

  // micro-ops: registers disjoint from every micro-op in flight
  typedef struct {
    logic       busy;
    logic [2:0] kind;
    logic [4:0] vd;
    logic [4:0] vs1;
    logic [4:0] vs2;
    logic [4:0] vs3;
    int         groups;
    int         expected;
    int         done;
    int         issued_at;
  } slot_t;

  slot_t slots [SLOTS];
  int    group_queue [$];
  int    group_ready_at [$];
  int    stimulus;
  int    finished;
  int    cycle;

  function automatic logic [31:0] registers_in_use();
    logic [31:0] used;
    used = '0;
    for (int s = 0; s < SLOTS; s++)
      if (slots[s].busy) begin
        used[slots[s].vd] = 1'b1;
        used[slots[s].vs1] = 1'b1;
        used[slots[s].vs2] = 1'b1;
        used[slots[s].vs3] = 1'b1;
      end
    return used;
  endfunction

  function automatic logic [4:0] free_register(inout logic [31:0] used);
    logic [4:0] r;
    do
      r = 5'($urandom_range(0, 31));
    while (used[r]);
    used[r] = 1'b1;
    return r;
  endfunction

  // a group's lane l carries element 8w+l of word w
  logic [LANES-1:0] group_mask [SLOTS][16];
  int               group_word [SLOTS];

  task automatic issue_one();
    int s;
    logic [31:0] used;
    int pick;
    s = -1;
    for (int i = 0; i < SLOTS; i++)
      if (!slots[i].busy && s < 0)
        s = i;
    if (s < 0 || group_queue.size() > 2)
      return;
    // nothing else issues until the first gather has been timed
    if (latency_slot >= 0 && latency < 0)
      return;
    used = registers_in_use();
    if ($countones(~used) < 4)
      return;
    slots[s].busy = 1'b1;
    slots[s].vd = free_register(used);
    slots[s].vs1 = free_register(used);
    slots[s].vs2 = free_register(used);
    slots[s].vs3 = free_register(used);
    slots[s].done = 0;
    slots[s].expected = 0;
    slots[s].issued_at = cycle;
    pick = (finished == 0 && latency_slot < 0) ? 60 : $urandom_range(0, 99);
    op_scalar_en = 1'b0;
    op_func = '0;
    if (pick < 40) begin
      slots[s].kind = CLASS_FP;
      op_func = 4'($urandom_range(0, 6));
      op_scalar_en = (op_func >= FP_FADD) && ($urandom_range(0, 5) == 0);
      // in place now and then
      if ($urandom_range(0, 3) == 0)
        slots[s].vs1 = slots[s].vd;
    end else if (pick < 55) begin
      slots[s].kind = CLASS_INT;
      op_func = 4'($urandom_range(0, 14));
      if ($urandom_range(0, 3) == 0)
        slots[s].vs2 = slots[s].vd;
    end else if (pick < 70) begin
      slots[s].kind = CLASS_GATHER;
      if (latency_slot < 0)
        latency_slot = s;
    end else if (pick < 80) begin
      slots[s].kind = CLASS_SCATTER;
    end else if (pick < 90) begin
      slots[s].kind = CLASS_LOAD;
    end else begin
      slots[s].kind = CLASS_STORE;
    end
    if (slots[s].kind == CLASS_LOAD || slots[s].kind == CLASS_STORE) begin
      slots[s].groups = 0;
      slots[s].expected = 16;
    end else begin
      slots[s].groups = $urandom_range(1, 16);
      for (int w = 0; w < slots[s].groups; w++) begin
        group_mask[s][w] = ($urandom_range(0, 3) == 0) ? 8'hff : 8'($urandom);
        slots[s].expected += $countones(group_mask[s][w]);
        group_queue.push_back(s);
        group_ready_at.push_back(cycle + 1);
      end
      if (slots[s].expected == 0) begin
        group_mask[s][0] = 8'h01;
        slots[s].expected = 1;
      end
      group_word[s] = 0;
    end
    op_valid = 1'b1;
    op_slot = SLOT_BITS'(s);
    op_class = slots[s].kind;
    op_vd = slots[s].vd;
    op_vs1 = slots[s].vs1;
    op_vs2 = slots[s].vs2;
    op_vs3 = slots[s].vs3;
    op_scalar = $urandom;
  endtask

  // drive the issue interface a little after each edge
  always @(posedge clk) begin
    #1;
    op_valid = 1'b0;
    if (rst_n && cycle < CYCLES && $urandom_range(0, 3) != 0)
      issue_one();
    grp_valid = 1'b0;
    grp_lane_valid = '0;
    grp_elem = '0;
    grp_slot = '0;
    if (group_queue.size() > 0 && group_ready_at[0] <= cycle) begin
      int s;
      s = group_queue[0];
      grp_valid = 1'b1;
      grp_slot = SLOT_BITS'(s);
      grp_lane_valid = group_mask[s][group_word[s]];
      for (int l = 0; l < LANES; l++)
        grp_elem[7*l +: 7] = 7'(8 * group_word[s] + l);
    end
    ls_ld_valid = ($urandom_range(0, 3) != 0);
    ls_ld_data = {8{$urandom}};
    ls_st_ready = ($urandom_range(0, 3) != 0);
  end

  // the first micro-op is a gather on an idle unit: edges from its
  // acceptance, two before its first group, to its first collector write
  int latency_slot;
  int handed_over;
  int latency;

  always @(posedge clk) begin
    if (rst_n && latency_slot >= 0 && latency < 0) begin
      if (grp_valid && grp_ready && int'(grp_slot) == latency_slot && handed_over < 0)
        handed_over = cycle;
      for (int p = 0; p < PORTS; p++)
        if (opnd_valid[p] && handed_over >= 0 && latency < 0
            && int'(opnd_tag[TAG_BITS*p+7 +: SLOT_BITS]) == latency_slot)
          latency = cycle - handed_over + 2;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (grp_valid && grp_ready) begin
        group_word[group_queue[0]]++;
        void'(group_queue.pop_front());
        void'(group_ready_at.pop_front());
      end
      for (int l = 0; l < LANES; l++)
        if (done_lane_valid[l])
          count_done(int'(done_lane_slot[SLOT_BITS*l +: SLOT_BITS]));
      if (done_load_valid)
        count_done(int'(done_load_slot));
      if (done_store_valid)
        count_done(int'(done_store_slot));
    end
  end

  task automatic count_done(int s);
    slots[s].done++;
    if (!slots[s].busy || slots[s].done > slots[s].expected) begin
      $error("slot %0d: more writes than elements", s);
      errors++;
    end
    if (slots[s].done == slots[s].expected) begin
      slots[s].busy = 1'b0;
      finished++;
    end
  endtask

  // rules, checked on the arbiter's outcome every cycle
  int errors;
  int reads;
  int completions;
  int busy_count [LANES];
  logic [COLLECTOR_DEPTH-1:0] busy_entries [LANES];
  logic [COLLECTOR_DEPTH-1:0] release_next [LANES];
  logic [BANKS-1:0] inplace_edge [0:15];

  function automatic int row_of(logic [ROWS-1:0] rows);
    int r;
    r = -1;
    for (int i = 0; i < ROWS; i++)
      if (rows[i])
        r = (r < 0) ? i : ROWS;
    return r;
  endfunction

  task automatic fail(string message);
    $error("%s", message);
    errors++;
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      logic [BANKS-1:0] banks_read;
      logic [BANKS-1:0] banks_written;
      banks_read = u_dut.store_banks;
      banks_written = u_dut.load_banks;
      for (int l = 0; l < LANES; l++) begin
        offer_t o;
        logic [1:0] g;
        logic [1:0][2:0] operands;
        logic [1:0][2:0] pending;
        logic [1:0] cell_started;
        logic [1:0] cell_index;
        int row [2];
        int allocations;
        o = u_dut.offers[l];
        g = u_dut.granted[l];
        operands = '0;

        // the element behind each offer: 0 is X, 1 is Y
        row[0] = o.x_source ? -1 : row_of(o.x_row);
        row[1] = row_of(o.y_row);
        for (int k = 0; k < 2; k++) begin
          pending[k] = '0;
          cell_started[k] = 1'b0;
          cell_index[k] = 1'b0;
          if (row[k] >= 0 && row[k] < ROWS) begin
            pending[k] = u_dut.queue_pending[row[k]][l];
            cell_started[k] = u_dut.queue_started[row[k]][l];
            cell_index[k] = u_dut.row_index[row[k]];
          end
        end
        if (o.x_source) begin
          pending[0] = ((u_dut.address_waiting[l] & o.x_address) != '0 && $onehot(o.x_address)) ? 3'b001 : 3'b000;
          cell_index[0] = 1'b0;
          cell_started[0] = 1'b0;
        end

        allocations = 0;
        for (int q = 0; q < 2; q++)
          if (g[q]) begin
            int k;
            read_t r;
            k = (q == 1 && o.second_y) ? 1 : 0;
            r = o.reads[q];
            if (!r.valid)
              fail($sformatf("lane %0d port %0d granted a read it did not offer", l, q));
            if (!$onehot(r.operand) || (operands[k] & r.operand) != '0)
              fail($sformatf("lane %0d port %0d: operand %b granted twice", l, q, r.operand));
            operands[k] = operands[k] | r.operand;
            if (cell_index[k])
              allocations++;
            if (!r.scalar) begin
              if (banks_read[r.bank])
                fail($sformatf("bank %0d read twice", r.bank));
              banks_read[r.bank] = 1'b1;
              if (row[k] >= 0 && row[k] < ROWS && (u_dut.row_inplace[row[k]] & r.operand) != '0
                  && inplace_edge[(cycle + 1) % 16][r.bank])
                fail($sformatf("bank %0d read against its in-place write", r.bank));
            end
          end
        if (allocations > int'(u_dut.free_addresses[l]))
          fail($sformatf("lane %0d takes %0d address entries with %0d free", l, allocations, u_dut.free_addresses[l]));

        // each operand once, a completion takes exactly the rest, and Y never completes
        for (int k = 0; k < 2; k++)
          if ((operands[k] & ~pending[k]) != '0)
            fail($sformatf("lane %0d offer %0d: operands %b granted with %b pending", l, k, operands[k], pending[k]));
        if (!cell_index[0] && operands[0] != '0 && u_dut.complete[l] != (operands[0] == pending[0]))
          fail($sformatf("lane %0d: completion %0d with %b of %b", l, u_dut.complete[l], operands[0], pending[0]));
        if (u_dut.complete[l] && (operands[0] == '0 || cell_index[0]))
          fail($sformatf("lane %0d completes with no read", l));
        if (!cell_index[1] && operands[1] != '0 && operands[1] == pending[1])
          fail($sformatf("lane %0d: Y completes its element", l));
        if ($countones(operands[0]) + $countones(operands[1]) > 2)
          fail($sformatf("lane %0d gets more than two operands", l));

        if (u_dut.complete[l]) begin
          if (banks_written[o.x_dest])
            fail($sformatf("lane %0d completes without the write slot of bank %0d", l, o.x_dest));
          banks_written[o.x_dest] = 1'b1;
          if (!o.x_source && row[0] >= 0 && row[0] < ROWS && u_dut.row_inplace[row[0]] != '0)
            inplace_edge[(cycle + WRITE_DISTANCE) % 16][o.x_dest] = 1'b1;
        end

        // collector copy: a first grant takes one free entry
        for (int k = 0; k < 2; k++)
          if (operands[k] != '0 && !cell_index[k] && !cell_started[k]) begin
            logic [COLLECTOR_DEPTH-1:0] taken;
            taken = (k == 0) ? o.x_entry : o.y_entry;
            if ((busy_entries[l] & taken) != '0 || !$onehot(taken))
              fail($sformatf("lane %0d takes collector entry %b while busy %b", l, taken, busy_entries[l]));
            busy_entries[l] = busy_entries[l] | taken;
            busy_count[l]++;
            if (busy_count[l] > COLLECTOR_DEPTH)
              fail($sformatf("lane %0d holds %0d collector entries", l, busy_count[l]));
          end
        if (u_dut.complete[l])
          release_next[l] = release_next[l] | o.x_entry;
        reads += $countones(operands[0]) + $countones(operands[1]);
        completions += int'(u_dut.complete[l]);
      end
    end
  end

  // copy entries free one cycle after the completing grant
  always @(posedge clk) begin
    #2;
    inplace_edge[cycle % 16] = '0;
    for (int l = 0; l < LANES; l++) begin
      busy_entries[l] = busy_entries[l] & ~release_next[l];
      busy_count[l] -= $countones(release_next[l]);
      release_next[l] = '0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    errors = 0;
    latency_slot = -1;
    handed_over = -1;
    latency = -1;
    reads = 0;
    completions = 0;
    finished = 0;
    stimulus = 0;
    cycle = 0;
    op_valid = 1'b0;
    grp_valid = 1'b0;
    ls_ld_valid = 1'b0;
    ls_st_ready = 1'b1;
    for (int s = 0; s < SLOTS; s++)
      slots[s].busy = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      busy_count[l] = 0;
      busy_entries[l] = '0;
      release_next[l] = '0;
    end
    for (int i = 0; i < 16; i++)
      inplace_edge[i] = '0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    wait (cycle >= CYCLES);
    fork
      wait (group_queue.size() == 0 && !(slots[0].busy | slots[1].busy | slots[2].busy | slots[3].busy
            | slots[4].busy | slots[5].busy | slots[6].busy | slots[7].busy));
      repeat (DRAIN) @(posedge clk);
    join_any
    for (int s = 0; s < SLOTS; s++)
      if (slots[s].busy) begin
        $error("slot %0d (class %0d) left with %0d of %0d elements after the drain", s, slots[s].kind,
               slots[s].done, slots[s].expected);
        errors++;
      end
    $display("vec_arbiter_tb: gather on an idle unit, acceptance to first collector write: %0d cycles", latency);
    if (latency < 0 || latency > 10) begin
      $error("gather latency %0d cycles, more than 10", latency);
      errors++;
    end
    $display("vec_arbiter_tb: %0d cycles, %0d micro-ops finished, %0d reads and %0d completions granted, %0d errors",
             cycle, finished, reads, completions, errors);
    if (errors != 0)
      $fatal(1, "vec_arbiter_tb failed");
    if (reads < CYCLES || finished < 100)
      $fatal(1, "vec_arbiter_tb: too few grants to be a test");
    $finish;
  end

endmodule
