module vec_arbiter_tb;
  import vec_pkg::*;

  localparam int POSITIONS = 80;
  localparam int PER_LANE = POSITIONS / LANES;
  localparam int ADDRESS_DEPTH = 4;
  localparam int CYCLES = 20000;

  logic [POSITIONS-1:0]           valid;
  logic [POSITIONS-1:0]           index_read;
  logic [POSITIONS-1:0]           started;
  logic [POSITIONS-1:0][2:0]      pending;
  logic [POSITIONS-1:0][2:0]      no_bank;
  logic [POSITIONS-1:0][2:0]      inplace;
  logic [POSITIONS-1:0][2:0][3:0] bank;
  logic [POSITIONS-1:0][3:0]      dest;
  logic [LANES-1:0][3:0]          free_entries;
  logic [LANES-1:0][2:0]          free_addresses;
  logic [BANKS-1:0]               store_banks;
  logic [BANKS-1:0]               load_banks;
  logic [BANKS-1:0]               inplace_writes;

  logic [POSITIONS-1:0][2:0]      grant;
  logic [POSITIONS-1:0]           complete;
  logic [BANKS-1:0]               read_banks;

  vec_arbiter #(
    .POSITIONS(POSITIONS)
  ) u_arbiter (
    .valid         (valid),
    .index_read    (index_read),
    .started       (started),
    .pending       (pending),
    .no_bank       (no_bank),
    .inplace       (inplace),
    .bank          (bank),
    .dest          (dest),
    .free_entries  (free_entries),
    .free_addresses(free_addresses),
    .store_banks   (store_banks),
    .load_banks    (load_banks),
    .inplace_writes(inplace_writes),
    .grant         (grant),
    .complete      (complete),
    .read_banks    (read_banks)
  );

  // random requests shaped like the request queue's: a lane window of at
  // most four elements, two address unit sources, dense or sparse traffic
  task automatic randomize_requests(input int density);
    for (int l = 0; l < LANES; l++) begin
      int window;
      window = 0;
      free_entries[l] = 4'($urandom_range(0, COLLECTOR_DEPTH));
      free_addresses[l] = 3'($urandom_range(0, ADDRESS_DEPTH));
      for (int j = 0; j < PER_LANE; j++) begin
        int p;
        int operands;
        p = j * LANES + l;
        valid[p] = 1'b0;
        index_read[p] = 1'b0;
        started[p] = 1'b0;
        pending[p] = '0;
        no_bank[p] = '0;
        inplace[p] = '0;
        dest[p] = 4'($urandom_range(0, BANKS - 1));
        for (int k = 0; k < 3; k++)
          bank[p][k] = 4'($urandom_range(0, BANKS - 1));
        if (j < 2) begin
          // address unit source: one operand, never started
          valid[p] = ($urandom_range(0, 99) < density / 2);
          pending[p] = 3'b001;
        end else if (window < WINDOW && $urandom_range(0, 99) < density) begin
          window++;
          valid[p] = 1'b1;
          if ($urandom_range(0, 4) == 0) begin
            index_read[p] = 1'b1;
            pending[p] = 3'b001;
          end else begin
            operands = $urandom_range(1, 3);
            pending[p] = 3'((1 << operands) - 1);
            if ($urandom_range(0, 2) == 0 && operands > 1) begin
              started[p] = 1'b1;
              pending[p][$urandom_range(0, operands - 1)] = 1'b0;
            end
            if (operands > 1 && $urandom_range(0, 7) == 0)
              no_bank[p][1] = 1'b1;
            if ($urandom_range(0, 5) == 0)
              inplace[p][$urandom_range(0, 2)] = 1'b1;
          end
        end
      end
    end
    store_banks = ($urandom_range(0, 9) == 0) ? (BANKS'(16'h00ff) << $urandom_range(0, 8)) : '0;
    load_banks = ($urandom_range(0, 9) == 0) ? (BANKS'(16'h00ff) << $urandom_range(0, 8)) : '0;
    inplace_writes = BANKS'($urandom & $urandom);
  endtask

  // rules of the arbiter, checked on every set of requests
  int errors;
  int reads;
  int completions;

  task automatic check_grants();
    logic [BANKS-1:0] banks_read;
    logic [BANKS-1:0] banks_written;
    banks_read = '0;
    banks_written = load_banks;
    for (int l = 0; l < LANES; l++) begin
      int operands;
      int finished;
      int new_entries;
      int new_addresses;
      operands = 0;
      finished = 0;
      new_entries = 0;
      new_addresses = 0;
      for (int j = 0; j < PER_LANE; j++) begin
        int p;
        p = j * LANES + l;
        if ((grant[p] & ~(pending[p] & {3{valid[p]}})) != '0) begin
          $error("lane %0d position %0d: grant of an operand that is not requested", l, p);
          errors++;
        end
        for (int k = 0; k < 3; k++) begin
          if (!grant[p][k])
            continue;
          operands++;
          if (no_bank[p][k])
            continue;
          if (banks_read[bank[p][k]] || store_banks[bank[p][k]]) begin
            $error("bank %0d read twice", bank[p][k]);
            errors++;
          end
          if (inplace[p][k] && inplace_writes[bank[p][k]]) begin
            $error("bank %0d read against its reserved in-place write", bank[p][k]);
            errors++;
          end
          banks_read[bank[p][k]] = 1'b1;
        end
        if (complete[p]) begin
          finished++;
          if (index_read[p] || grant[p] != pending[p]) begin
            $error("lane %0d position %0d completes with operands left", l, p);
            errors++;
          end
          if (banks_written[dest[p]]) begin
            $error("lane %0d position %0d completes without a write slot at bank %0d", l, p, dest[p]);
            errors++;
          end
          banks_written[dest[p]] = 1'b1;
        end else if (|grant[p] && !index_read[p] && grant[p] == pending[p]) begin
          $error("lane %0d position %0d takes its last operand without completing", l, p);
          errors++;
        end
        if (|grant[p] && index_read[p])
          new_addresses++;
        else if (|grant[p] && !started[p])
          new_entries++;
      end
      if (operands > 2) begin
        $error("lane %0d gets %0d operands", l, operands);
        errors++;
      end
      if (finished > 1) begin
        $error("lane %0d completes %0d elements", l, finished);
        errors++;
      end
      if (new_entries > int'(free_entries[l])) begin
        $error("lane %0d starts %0d elements with %0d collector entries free", l, new_entries, free_entries[l]);
        errors++;
      end
      if (new_addresses > int'(free_addresses[l])) begin
        $error("lane %0d takes %0d address entries with %0d free", l, new_addresses, free_addresses[l]);
        errors++;
      end
      reads += operands;
      completions += finished;
    end
    if (read_banks != (banks_read | store_banks)) begin
      $error("bank summary disagrees with the grants");
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    reads = 0;
    completions = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      randomize_requests((cycle % 4 == 0) ? 30 : 90);
      #1;
      check_grants();
    end
    $display("vec_arbiter_tb: %0d request sets, %0d reads and %0d completions granted, %0d errors",
             CYCLES, reads, completions, errors);
    if (errors != 0)
      $fatal(1, "vec_arbiter_tb failed");
    if (reads < CYCLES)
      $fatal(1, "vec_arbiter_tb: too few grants to be a test");
    $finish;
  end

endmodule
